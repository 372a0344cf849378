# ============================================================================
# func.sdc  Mission mode constraints for giewont_cet
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The core period comes from the configuration's clock file, read first.
set clk_period  $::clk_period
set pclk_period 8000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# scan_en changes only between shift and capture, at tester speed, so mission
# mode holds it low and its tree is not timed at the core clock. Scan data
# inputs stay timed.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 5  [all_outputs]
set_load 10 [get_ports {s_reenc_tready apb_prdata* apb_pready apb_pslverr}]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# tones from the FFT
set tone_inputs  [get_ports {s_tone_tdata* s_tone_tvalid s_tone_tlast s_tone_tuser}]
set tone_outputs [get_ports s_tone_tready]
set_input_delay  {*}$outside -max 380 $tone_inputs
set_input_delay  {*}$outside -min 0   $tone_inputs
set_output_delay {*}$outside -max 380 $tone_outputs
set_output_delay {*}$outside -min 0   $tone_outputs

# re-encoded points from the decoder
set reenc_inputs  [get_ports {s_reenc_tdata* s_reenc_tvalid s_reenc_tlast s_reenc_tuser}]
set reenc_outputs [get_ports s_reenc_tready]
set_input_delay  {*}$outside -max 470 $reenc_inputs
set_input_delay  {*}$outside -min 0   $reenc_inputs
set_output_delay {*}$outside -max 470 $reenc_outputs
set_output_delay {*}$outside -min 0   $reenc_outputs

# equalizer stream
set eq_inputs  [get_ports m_eq_tready]
set eq_outputs [get_ports {m_eq_tdata* m_eq_tvalid m_eq_tlast}]
set_input_delay  {*}$outside -max 380 $eq_inputs
set_input_delay  {*}$outside -min 0   $eq_inputs
set_output_delay {*}$outside -max 380 $eq_outputs
set_output_delay {*}$outside -min 0   $eq_outputs

# core reset and scan chains 0 to 14
set core_share   [expr {0.4 * $clk_period}]
set core_inputs  [get_ports {rst_n scan_en}]
set core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs  [get_ports scan_in[$chain]]
    lappend core_outputs [get_ports scan_out[$chain]]
}
set_input_delay  {*}$outside -max $core_share $core_inputs
set_input_delay  {*}$outside -min 0           $core_inputs
set_output_delay {*}$outside -max $core_share $core_outputs
set_output_delay {*}$outside -min 0           $core_outputs

# ----------------------------------------------------------------------------
# Port budgets on pclk
# ----------------------------------------------------------------------------

set outside [at_mean_arrival pclk]

# APB
set apb_inputs  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$outside -max 3600 $apb_inputs
set_input_delay  {*}$outside -min 0    $apb_inputs
set_output_delay {*}$outside -max 3600 $apb_outputs
set_output_delay {*}$outside -min 0    $apb_outputs

# APB reset and scan chain 15, which holds the pclk registers
set apb_share        [expr {0.4 * $pclk_period}]
set apb_test_inputs  [get_ports {presetn scan_in[15]}]
set apb_test_outputs [get_ports scan_out[15]]
set_input_delay  {*}$outside -max $apb_share $apb_test_inputs
set_input_delay  {*}$outside -min 0          $apb_test_inputs
set_output_delay {*}$outside -max $apb_share $apb_test_outputs
set_output_delay {*}$outside -min 0          $apb_test_outputs

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM views are typical only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_2048x39 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram7_2048x39 */fakeram7_64x256}]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# APB requests reach the core through two-flop synchronizers with address and
# data held stable, so these paths need only arrive within one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The two clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core acknowledges and read data return through the same handshake, held
# stable until the APB side has synchronized the acknowledge.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The two clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
