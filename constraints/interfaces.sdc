# Port budgets by interface

# Budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl

proc interface_budget {outside budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget [get_ports $inputs]
    set_input_delay {*}$outside -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget [get_ports $outputs]
    set_output_delay {*}$outside -min 0 [get_ports $outputs]
  }
}

set clk_outside [at_mean_arrival clk]
set cfg_clk_outside [at_mean_arrival cfg_clk]
set mclk_outside [at_mean_arrival mclk]

# Demotion, west edge
interface_budget $clk_outside $budget(dm) \
  {dm_valid dm_data[*] dm_addr[*] dm_frame[*] dm_last} \
  {dm_ready dm_done_valid dm_done_addr[*] dm_done_status}

# Snoop, west edge
interface_budget $clk_outside $budget(sn) \
  {sn_valid[*] sn_addr[*] sn_frame[*]} \
  {}

# Verify read, east edge
interface_budget $clk_outside $budget(vr) \
  {vr_req_ready vr_rsp_valid vr_rsp_tag[*] vr_rsp_data[*]} \
  {vr_req_valid vr_req_frame[*] vr_req_tag[*]}

# Translation unit, east edge
interface_budget $clk_outside $budget(tu) \
  {tu_break_valid tu_break_handle[*] tu_break_frame[*]} \
  {tu_remap_valid tu_remap_page[*] tu_remap_frame[*] tu_remap_handle[*] tu_break_ready}

# AXI4-Lite, east edge
interface_budget $cfg_clk_outside $budget(axil) \
  {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready} \
  {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}

# Pass-through, north to south
interface_budget $mclk_outside $budget(pt) \
  {pt_in[*]} \
  {pt_out[*]}

# Scan chains
# The chains take the clk flops first, then cfg_clk and mclk, in 16 equal runs, and a chain
# that holds mclk flops begins with them. Chain 15 holds mclk flops alone and chain 14 begins in
# mclk and ends in cfg_clk, so their ports in mclk count from mclk, and the rest from clk.
interface_budget $clk_outside $budget(scan) \
  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
   scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
   scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
   scan_out[14]}
interface_budget $mclk_outside $budget(scan) \
  {scan_in[14] scan_in[15]} \
  {scan_out[15]}
