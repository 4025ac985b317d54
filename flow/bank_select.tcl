# Bank select stage of a synthesized netlist at SS: from the residue register to the banks'
# probe requests, ideal clocks and no wires

foreach lib [lsort [glob $::env(KIT_DIR)/asap7sc7p5t_*_SS_nldm_*.lib]] {
  read_liberty $lib
}
read_liberty $::env(KIT_DIR)/fakeram7_64x256.lib
read_liberty $::env(KIT_DIR)/fakeram_256x128.lib
read_verilog $::env(NETLIST)
link_design dedup_engine
read_sdc constraints/func.sdc

# The bank index is residue bits 2:0 (1:0 with four banks), and the valid bit joins them
set residue [get_cells -quiet {u_signature.residue_key[0]$_DFF_P_ u_signature.residue_key[1]$_DFF_P_
  u_signature.residue_key[2]$_DFF_P_ u_signature.residue_valid$_SDFF_PP0_}]
set requests [get_pins -quiet {u_dispatch.probe_request*/D}]
if {[llength $residue] < 3 || [llength $requests] < 4} {
  puts "ERROR: residue registers or probe requests not found"
  exit 1
}
puts "banks [llength $requests]"
report_checks -path_delay max -from $residue -to $requests -format full -digits 1
report_checks -path_delay max -from $residue -to $requests -group_path_count 8 -format end -digits 1

# Whole cycle into the requests, with the bank's grant that clears them
report_checks -path_delay max -to $requests -format end -group_path_count 8 -digits 1
exit
