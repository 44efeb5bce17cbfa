# Scan chain
set scan_in_port scan_in
set scan_out_port scan_out
source flow/scan_stitch.tcl

# Port buffers
# Every port meets exactly one buffer, so the top sees one drive and one load at each pin.
buffer_ports -inputs -outputs
