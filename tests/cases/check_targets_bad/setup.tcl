# mvr_slice settings with signal routing allowed onto M8, which the slice must leave to the cluster's grid

set max_routing_layer M8
set scan_in_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_out_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set frozen_cell_area 4272.0
