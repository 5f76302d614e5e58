`timescale 1ns/1ps

module reset_xcheck_tb;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic tck = 1'b0;

  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic trst_n;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  logic fetch_req_valid = 1'b0;
  logic [47:0] fetch_req_addr = '0;
  logic fetch_req_thread = 1'b0;
  logic [1:0] pred_ready = 2'b11;
  logic [575:0] fill_in = '0;
  logic pf_req_ready = 1'b1;
  logic res_valid = 1'b0;
  logic [119:0] res_data = '0;

  logic axi_awvalid = 1'b0;
  logic [7:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bready = 1'b1;
  logic axi_arvalid = 1'b0;
  logic [7:0] axi_araddr = '0;
  logic axi_rready = 1'b1;

  logic fetch_req_ready;
  logic pred_valid;
  logic pred_thread;
  logic [47:0] pred_target;
  logic [3:0] pred_slot;
  logic [1:0] pred_type;
  logic pred_taken;
  logic [67:0] pred_meta;
  logic [575:0] fill_out;
  logic pf_req_valid;
  logic [47:6] pf_req_addr;
  logic pf_req_thread;
  logic res_ready;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arready;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic tdo;
  logic tdo_en;
  logic [15:0] scan_out;

  beryl_btb dut (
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

  // clocks
  // axi_clk rises with every other rising edge of clk
  always #0.588 clk = ~clk;

  initial begin
    #0.588;
    forever begin
      axi_clk = ~axi_clk;
      #1.176;
    end
  end

  // checks
  // The monitors around the macro models read checking to judge the enables. An output is reported once
  // per phase, at its first unknown sample.
  logic checking = 1'b0;
  string phase = "power-up";
  int samples = 0;
  int failures = 0;
  string reported [$];

  function automatic void unknown(string name);
    string key;
    key = {phase, " ", name};
    foreach (reported[index]) begin
      if (reported[index] == key) begin
        return;
      end
    end
    reported.push_back(key);
    failures++;
    $display("UNKNOWN %s at %0.3f ns in %s", name, $realtime, phase);
  endfunction

  function automatic void wrong(string message);
    failures++;
    $display("WRONG %s at %0.3f ns in %s", message, $realtime, phase);
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if (^fetch_req_ready === 1'bx) unknown("fetch_req_ready");
      if (^pred_valid === 1'bx) unknown("pred_valid");
      if (^res_ready === 1'bx) unknown("res_ready");
      if (^pf_req_valid === 1'bx) unknown("pf_req_valid");
      if (^axi_awready === 1'bx) unknown("axi_awready");
      if (^axi_wready === 1'bx) unknown("axi_wready");
      if (^axi_bvalid === 1'bx) unknown("axi_bvalid");
      if (^axi_arready === 1'bx) unknown("axi_arready");
      if (^axi_rvalid === 1'bx) unknown("axi_rvalid");
      if (^tdo_en === 1'bx) unknown("tdo_en");
      if (pred_valid === 1'b1) begin
        if (^pred_thread === 1'bx) unknown("pred_thread");
        if (^pred_type === 1'bx) unknown("pred_type");
        if (^pred_taken === 1'bx) unknown("pred_taken");
        if (^pred_slot === 1'bx) unknown("pred_slot");
      end
      if (pf_req_valid === 1'b1 && ^pf_req_thread === 1'bx) unknown("pf_req_thread");
      if (axi_bvalid === 1'b1 && ^axi_bresp === 1'bx) unknown("axi_bresp");
      if (axi_rvalid === 1'b1 && ^axi_rresp === 1'bx) unknown("axi_rresp");
      if (tdo_en === 1'b1 && ^tdo === 1'bx) unknown("tdo");
    end
  end

  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data);
    int waited;
    @(negedge axi_clk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (axi_arready !== 1'b1 && waited < 32);
    @(negedge axi_clk);
    axi_arvalid = 1'b0;
    waited = 0;
    while (axi_rvalid !== 1'b1 && waited < 32) begin
      @(posedge axi_clk);
      waited++;
    end
    data = axi_rdata;
    if (axi_rvalid !== 1'b1) begin
      wrong($sformatf("no read response from address 0x%02x", address));
    end
    @(negedge axi_clk);
  endtask

  // power-up
  // Every reset is asserted and TCK is stopped. trst_n alone must bring the TAP to a known state, so
  // MBIST does not start and no macro enable is unknown. trst_n starts unknown and is driven 1 ps later,
  // so that the TAP's flops see the falling edge of their asynchronous clear. With +no_trst the TAP is
  // left unreset, which this check must report.
  logic [31:0] status;
  int predictions;

  initial begin
    #0.001;
    trst_n = $test$plusargs("no_trst") ? 1'b1 : 1'b0;
    clk_cycles(8);
    checking = 1'b1;
    clk_cycles(8);
    if (pred_valid !== 1'b0) wrong("pred_valid is not 0 in reset");
    if (fetch_req_ready !== 1'b0) wrong("fetch_req_ready is not 0 in reset");
    if (res_ready !== 1'b0) wrong("res_ready is not 0 in reset");
    if (tdo_en !== 1'b0) wrong("tdo_en is not 0 with trst_n asserted");

    // resets released, TAP still in reset with TCK stopped
    phase = "walk after reset";
    axi_rst_n = 1'b1;
    rst_n = 1'b1;
    clk_cycles(300);
    if (fetch_req_ready !== 1'b1) wrong("fetch_req_ready is not 1 after the walk, so MBIST may have started");
    if (pred_valid !== 1'b0) wrong("pred_valid is not 0 before any fetch request");
    axi_read(8'h0C, status);
    if (^status === 1'bx) begin
      unknown("axi_rdata of STATUS");
    end else if (status[1] !== 1'b0) begin
      wrong("STATUS shows MBIST running");
    end

    // trst_n released, then TCK runs in test-logic-reset
    phase = "TAP running";
    @(negedge clk);
    trst_n = 1'b1;
    clk_cycles(20);
    repeat (6) begin
      #10 tck = 1'b1;
      #10 tck = 1'b0;
    end
    if (tdo_en !== 1'b0) wrong("tdo_en is not 0 in test-logic-reset");

    // one fetch request
    phase = "first fetch";
    @(negedge clk);
    fetch_req_valid = 1'b1;
    fetch_req_addr = 48'h0000_1000_0040;
    do @(negedge clk); while (fetch_req_ready !== 1'b1);
    fetch_req_valid = 1'b0;
    predictions = 0;
    repeat (40) begin
      @(negedge clk);
      if (pred_valid === 1'b1) predictions++;
    end
    if (predictions == 0) wrong("no prediction after a fetch request");

    // core reset alone, in traffic
    phase = "core reset in traffic";
    rst_n = 1'b0;
    clk_cycles(8);
    if (pred_valid !== 1'b0) wrong("pred_valid is not 0 in core reset");
    rst_n = 1'b1;
    clk_cycles(300);
    if (fetch_req_ready !== 1'b1) wrong("fetch_req_ready is not 1 after the walk that follows the core reset");

    $display("XCHECK DONE %0d samples, %0d failures", samples, failures);
    $finish;
  end

  initial begin
    #20000;
    $display("WRONG watchdog expired in %s", phase);
    $finish;
  end

endmodule
