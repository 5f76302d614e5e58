`timescale 1ps / 1ps

module btb_harness #(
  parameter int RAS_DEPTH = 16
);

  localparam int FIFO_DEPTH = 1024;

  // clocks, rising edges of axi_clk on every other rising edge of clk
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  always #588 clk = ~clk;

  initial begin
    #588;
    forever begin
      axi_clk = ~axi_clk;
      #1176;
    end
  end

  // ports
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic fetch_req_valid = 1'b0;
  logic fetch_req_ready;
  logic [47:0] fetch_req_addr = '0;
  logic fetch_req_thread = 1'b0;
  logic pred_valid;
  logic [1:0] pred_ready = '0;
  logic pred_thread;
  logic [47:0] pred_target;
  logic [3:0] pred_slot;
  logic [1:0] pred_type;
  logic pred_taken;
  logic [67:0] pred_meta;
  logic [575:0] fill_in = '0;
  logic [575:0] fill_out;
  logic pf_req_valid;
  logic pf_req_ready = 1'b0;
  logic [47:6] pf_req_addr;
  logic pf_req_thread;
  logic res_valid = 1'b0;
  logic res_ready;
  logic [119:0] res_data = '0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [7:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [7:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  beryl_btb #(
    .RAS_DEPTH(RAS_DEPTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_ready(fetch_req_ready),
    .fetch_req_addr(fetch_req_addr),
    .fetch_req_thread(fetch_req_thread),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_thread(pred_thread),
    .pred_target(pred_target),
    .pred_slot(pred_slot),
    .pred_type(pred_type),
    .pred_taken(pred_taken),
    .pred_meta(pred_meta),
    .fill_in(fill_in),
    .fill_out(fill_out),
    .pf_req_valid(pf_req_valid),
    .pf_req_ready(pf_req_ready),
    .pf_req_addr(pf_req_addr),
    .pf_req_thread(pf_req_thread),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // stimulus and log files
  int stimulus_file;
  int log_file;
  int scan_code;
  int cycle = 0;
  int end_cycle = -1;
  int limit_cycles = 2000000;
  int next_stamp;
  byte next_op;
  bit stimulus_done = 1'b0;
  string stimulus_path;
  string log_path;

  // queued transfers
  logic [49:0] fetch_fifo [FIFO_DEPTH];
  logic [119:0] res_fifo [FIFO_DEPTH];
  logic [43:0] write_fifo [FIFO_DEPTH];
  logic [7:0] read_fifo [FIFO_DEPTH];
  int fetch_head = 0;
  int fetch_tail = 0;
  int res_head = 0;
  int res_tail = 0;
  int write_head = 0;
  int write_tail = 0;
  int read_head = 0;
  int read_tail = 0;

  bit write_busy = 1'b0;
  bit write_sent = 1'b0;
  bit read_busy = 1'b0;
  bit read_sent = 1'b0;
  int read_cycle;
  logic [7:0] read_address;

  logic [575:0] previous_fill;
  logic [1:0] previous_ready = 2'b11;
  int fill_errors = 0;

  task automatic read_command();
    scan_code = $fscanf(stimulus_file, "%d %c", next_stamp, next_op);
    if (scan_code != 2) begin
      stimulus_done = 1'b1;
    end
  endtask

  task automatic apply_command();
    logic [575:0] wide;
    logic [119:0] resolution;
    logic [47:0] address;
    int value;
    int thread;
    int data;
    int strobe;
    case (next_op)
      "R": begin
        scan_code = $fscanf(stimulus_file, " %d", value);
        rst_n = value[0];
      end
      "A": begin
        scan_code = $fscanf(stimulus_file, " %d", value);
        axi_rst_n = value[0];
      end
      "T": begin
        scan_code = $fscanf(stimulus_file, " %d", value);
        trst_n = value[0];
      end
      "P": begin
        scan_code = $fscanf(stimulus_file, " %d", value);
        pred_ready = value[1:0];
      end
      "Q": begin
        scan_code = $fscanf(stimulus_file, " %d", value);
        pf_req_ready = value[0];
      end
      "B": begin
        scan_code = $fscanf(stimulus_file, " %h", wide);
        fill_in = wide;
      end
      "F", "G": begin
        scan_code = $fscanf(stimulus_file, " %d %h", thread, address);
        fetch_fifo[fetch_tail % FIFO_DEPTH] = {next_op == "G", thread[0], address};
        fetch_tail = fetch_tail + 1;
      end
      "S": begin
        scan_code = $fscanf(stimulus_file, " %h", resolution);
        res_fifo[res_tail % FIFO_DEPTH] = resolution;
        res_tail = res_tail + 1;
      end
      "W": begin
        scan_code = $fscanf(stimulus_file, " %h %h %h", value, data, strobe);
        write_fifo[write_tail % FIFO_DEPTH] = {value[7:0], data[31:0], strobe[3:0]};
        write_tail = write_tail + 1;
      end
      "D": begin
        scan_code = $fscanf(stimulus_file, " %h", value);
        read_fifo[read_tail % FIFO_DEPTH] = value[7:0];
        read_tail = read_tail + 1;
      end
      "E": begin
        end_cycle = next_stamp;
      end
      default: begin
        $display("HARNESS ERROR unknown command %c at cycle %0d", next_op, next_stamp);
        $finish;
      end
    endcase
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $display("HARNESS ERROR no +stimulus file");
      $finish;
    end
    if (!$value$plusargs("log=%s", log_path)) begin
      $display("HARNESS ERROR no +log file");
      $finish;
    end
    void'($value$plusargs("limit=%d", limit_cycles));
    stimulus_file = $fopen(stimulus_path, "r");
    log_file = $fopen(log_path, "w");
    if (stimulus_file == 0 || log_file == 0) begin
      $display("HARNESS ERROR cannot open %s or %s", stimulus_path, log_path);
      $finish;
    end
    read_command();
    while (!stimulus_done && next_stamp <= 1) begin
      apply_command();
      read_command();
    end
  end

  // inputs change on the falling edge of clk, away from both rising edges
  always @(negedge clk) begin
    logic [49:0] fetch_entry;
    logic [43:0] write_entry;

    while (!stimulus_done && next_stamp <= cycle + 1) begin
      apply_command();
      read_command();
    end

    // resolutions, then fetch requests that wait for them
    res_valid = res_tail != res_head;
    res_data = res_fifo[res_head % FIFO_DEPTH];
    fetch_entry = fetch_fifo[fetch_head % FIFO_DEPTH];
    fetch_req_addr = fetch_entry[47:0];
    fetch_req_thread = fetch_entry[48];
    if (fetch_tail == fetch_head) begin
      fetch_req_valid = 1'b0;
    end else if (fetch_entry[49]) begin
      fetch_req_valid = (res_tail - res_head == 1) && res_ready;
    end else begin
      fetch_req_valid = res_tail == res_head;
    end

    // axi writes and reads, one outstanding each
    if (!axi_rst_n) begin
      write_busy = 1'b0;
      read_busy = 1'b0;
    end
    if (write_sent) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      write_sent = 1'b0;
    end
    if (axi_rst_n && !write_busy && !axi_awvalid && write_tail != write_head) begin
      write_entry = write_fifo[write_head % FIFO_DEPTH];
      axi_awaddr = write_entry[43:36];
      axi_wdata = write_entry[35:4];
      axi_wstrb = write_entry[3:0];
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
    end
    if (read_sent) begin
      axi_arvalid = 1'b0;
      read_sent = 1'b0;
    end
    if (axi_rst_n && !read_busy && !axi_arvalid && read_tail != read_head) begin
      axi_araddr = read_fifo[read_head % FIFO_DEPTH];
      axi_arvalid = 1'b1;
    end
  end

  // sample every transfer on the rising edge that ends the cycle
  always @(posedge clk) begin
    cycle = cycle + 1;

    if (fetch_req_valid && fetch_req_ready) begin
      $fwrite(log_file, "f %0d %0d %h\n", cycle, fetch_req_thread, fetch_req_addr);
      fetch_head = fetch_head + 1;
    end
    if (res_valid && res_ready) begin
      $fwrite(log_file, "s %0d %h\n", cycle, res_data);
      res_head = res_head + 1;
    end
    if (pred_valid && pred_ready[pred_thread]) begin
      $fwrite(log_file, "p %0d %0d %h %0d %0d %0d %h\n", cycle, pred_thread, pred_target, pred_slot, pred_type,
              pred_taken, pred_meta);
    end
    if (pf_req_valid && pf_req_ready) begin
      $fwrite(log_file, "q %0d %0d %h\n", cycle, pf_req_thread, pf_req_addr);
    end
    if ({fetch_req_ready, res_ready} != previous_ready) begin
      $fwrite(log_file, "k %0d %0d %0d\n", cycle, fetch_req_ready, res_ready);
      previous_ready = {fetch_req_ready, res_ready};
    end
    if (cycle > 1 && fill_out != previous_fill && fill_errors < 10) begin
      $fwrite(log_file, "o %0d\n", cycle);
      fill_errors = fill_errors + 1;
    end
    previous_fill = fill_in;

    // axi_clk rises together with clk on odd cycles
    if (cycle % 2 == 1 && axi_rst_n) begin
      if (axi_awvalid && axi_awready && axi_wready && !write_sent) begin
        $fwrite(log_file, "w %0d %h %h %h\n", cycle, axi_awaddr, axi_wdata, axi_wstrb);
        write_head = write_head + 1;
        write_busy = 1'b1;
        write_sent = 1'b1;
      end else if (axi_bvalid && write_busy && !write_sent) begin
        $fwrite(log_file, "b %0d %0d\n", cycle, axi_bresp);
        write_busy = 1'b0;
      end
      if (axi_arvalid && axi_arready && !read_sent) begin
        read_cycle = cycle;
        read_address = axi_araddr;
        read_head = read_head + 1;
        read_busy = 1'b1;
        read_sent = 1'b1;
      end else if (axi_rvalid && read_busy && !read_sent) begin
        $fwrite(log_file, "r %0d %h %h %0d\n", read_cycle, read_address, axi_rdata, axi_rresp);
        read_busy = 1'b0;
      end
    end

    if (cycle == end_cycle || cycle >= limit_cycles) begin
      $fwrite(log_file, "e %0d\n", cycle);
      $fclose(log_file);
      $finish;
    end
  end

endmodule
