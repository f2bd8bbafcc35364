# ===========================================================================
# tdma.func.sdc : top level, functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]

# lite_clk is clk gated by lite_clken, which is high in every second
# cycle, so the gate's output is a divide by 2 with a 500 ps high phase.
create_generated_clock -name lite_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_lite_clock_gate.u_icg/GCLK]

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tdma.shared.sdc]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# AXI4 read port
set axi_inputs  [get_ports {axi_ar* axi_r*} -filter "direction == input"]
set axi_outputs [get_ports {axi_ar* axi_r*} -filter "direction == output"]
set_input_delay  {*}$core -max 450  $axi_inputs
set_input_delay  {*}$core -min 0    $axi_inputs
set_output_delay {*}$core -max 450  $axi_outputs
set_output_delay {*}$core -min 0    $axi_outputs

# Scratchpad write ports
set_output_delay {*}$core -max 400  [get_ports spw*]
set_output_delay {*}$core -min 0    [get_ports spw*]

# Descriptor and completion
set queue_inputs  [get_ports {desc_* cpl_*} -filter "direction == input"]
set queue_outputs [get_ports {desc_* cpl_*} -filter "direction == output"]
set_input_delay  {*}$core -max 500  $queue_inputs
set_input_delay  {*}$core -min 0    $queue_inputs
set_output_delay {*}$core -max 500  $queue_outputs
set_output_delay {*}$core -min 0    $queue_outputs

# AXI4-Lite register port
set lite_inputs  [get_ports axil_* -filter "direction == input"]
set lite_outputs [get_ports axil_* -filter "direction == output"]
set_input_delay  {*}$lite -max 1000 $lite_inputs
set_input_delay  {*}$lite -min 0    $lite_inputs
set_output_delay {*}$lite -max 1000 $lite_outputs
set_output_delay {*}$lite -min 0    $lite_outputs

# Resets, clock enable and scan. lite_clken has no flop at its pin: it
# drives the gate's enable, and its budget is met as the gate's clock
# gating setup check.
set core_controls [get_ports {rst_n lite_clken scan_en scan_in*}]
set_input_delay  {*}$core -max 500  $core_controls
set_input_delay  {*}$core -min 0    $core_controls
set_input_delay  {*}$lite -max 500  [get_ports lite_rst_n]
set_input_delay  {*}$lite -min 0    [get_ports lite_rst_n]
set_output_delay {*}$core -max 500  [get_ports scan_out*]
set_output_delay {*}$core -min 0    [get_ports scan_out*]

# ---------------------------------------------------------------------------
# Scan paths in the functional mode
# ---------------------------------------------------------------------------

# scan_en is held low in this mode, so every scan flop loads D and its SI
# pin cannot change any state (scripts/check_scan_false_path.py shows it
# from the flop's next-state function). The chains' returns from partition
# 7 cross the die to their tail flops at the west end, and the scan inputs
# reach AXI4-Lite flops whose clock comes late from the lite_clk gate. The
# shift mode times both at its own clock.
set_false_path -from [get_ports {scan_in[*]}]

# The returns exist once the flow has stitched the chains: before that,
# partition 7's scan outputs drive nothing.
set scan_returns [get_pins {u_channel_7/scan_out[*]}]
set scan_return_loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $scan_returns] \
  -filter "direction == input"]
if {[llength $scan_return_loads] > 0} {
  set_false_path -through $scan_returns
}
