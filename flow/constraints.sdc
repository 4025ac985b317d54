# The flow copies its SDC into the results folder, so the mode's own file, which sources its
# neighbours, is read where it lies.
source $::env(FLOW_SDC)

# The flow leaves scan enable free, so that repair gives its net a buffer tree and a port
# buffer; held at 0 it is a constant, which repair passes over. Sign-off holds it by case
# analysis in each mode, as the mode's file says.
unset_case_analysis [get_ports scan_en]
