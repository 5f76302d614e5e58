source flow/fill_buffers.tcl
source flow/scan_stitch.tcl
