set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
create_clock -name clk -period [dict get {func 1000 shift 10000} $mode] [get_ports clk]
create_clock -name hclk -period [dict get {func 2000 shift 10000} $mode] [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# scan_en selects the scan path of every flop and opens every clock gate, so
# each mode holds it at its own value.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set data_inputs [get_ports -filter {direction == input && name != clk && name != hclk && name != scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# In shift every port gets 4 ns outside. In func the scan ports carry no data,
# since scan_en holds every flop on D. Their 20% of the period keeps them timed
# and leaves the wires from the north edge to the farthest partition inside it.
source /opt/signoff/sdc.tcl
set budget [dict get {
  func  {quad 400 res 450 l2req 550 fill 550 ahb 1000 scan 200 scan_hclk 400}
  shift {quad 4000 res 4000 l2req 4000 fill 4000 ahb 4000 scan 4000 scan_hclk 4000}
} $mode]

# A repair stage on estimated parasitics may ask for more hold margin on the
# port paths (port_hold_margin, ps) than on the rest. Sign-off sets none.
proc port_budget {outside delay inputs outputs} {
  set min [expr {[info exists ::port_hold_margin] ? -$::port_hold_margin : 0}]
  set_input_delay {*}$outside -max $delay $inputs
  set_input_delay {*}$outside -min $min $inputs
  set_output_delay {*}$outside -max $delay $outputs
  set_output_delay {*}$outside -min $min $outputs
}

# clk interfaces
set outside [at_mean_arrival clk]
port_budget $outside [dict get $budget quad] \
  [get_ports {quad_valid quad_data[*]}] [get_ports quad_ready]
port_budget $outside [dict get $budget res] \
  [get_ports res_ready] [get_ports {res_valid res_data[*]}]
port_budget $outside [dict get $budget l2req] \
  [get_ports l2req_ready] [get_ports {l2req_valid l2req_data[*]}]
port_budget $outside [dict get $budget fill] \
  [get_ports {fill_valid fill_data[*]}] [get_ports fill_ready]
port_budget $outside [dict get $budget scan] \
  [get_ports {scan_in[*]} -filter {name != scan_in[22]}] \
  [get_ports {scan_out[*]} -filter {name != scan_out[22]}]

# hclk interfaces
# Chain 22 holds the hclk flops, so its ports count from hclk.
set outside [at_mean_arrival hclk]
port_budget $outside [dict get $budget ahb] \
  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}] \
  [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
port_budget $outside [dict get $budget scan_hclk] [get_ports {scan_in[22]}] [get_ports {scan_out[22]}]

# ASYNCHRONOUS INPUTS
# rst_n is asserted and released with no relation to clk. It reaches the
# asynchronous clear and preset of the reset synchronizer, and through the
# preset the synchronous reset of every clk flop, fill_ready, and one gate each
# on quad_ready, res_valid and l2req_valid. These four outputs fall with it at
# any point of the cycle. It keeps a bound of one clk period from the pin, and its
# removal check has no meaning.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. The commit and invalidate requests and their
# acknowledge pass through two-flop synchronizers, and the descriptor and
# command registers behind them are held stable while a request is up. Each
# crossing is bounded to one clk period so that the held data settles before
# the synchronized request is seen. Hold between the clocks has no meaning.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
