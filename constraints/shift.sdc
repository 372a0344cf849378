# ============================================================================
# shift.sdc  Scan shift mode constraints for giewont_cet
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 5000

# The crossings keep the core period of the configuration's clock file,
# read first.
set clk_period $::clk_period

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Shift mode holds every scan multiplexer and clock gate test enable on.
set_case_analysis 1 [get_ports scan_en]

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
set share [expr {0.4 * $shift_period}]

set outside [at_mean_arrival clk]

# streams, core reset, scan chains 0 to 14
set core_inputs  [get_ports {s_tone_tdata* s_tone_tvalid s_tone_tlast s_tone_tuser
                             s_reenc_tdata* s_reenc_tvalid s_reenc_tlast s_reenc_tuser
                             m_eq_tready rst_n scan_en}]
set core_outputs [get_ports {s_tone_tready s_reenc_tready m_eq_tdata* m_eq_tvalid m_eq_tlast}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs  [get_ports scan_in[$chain]]
    lappend core_outputs [get_ports scan_out[$chain]]
}
set_input_delay  {*}$outside -max $share $core_inputs
set_input_delay  {*}$outside -min 0      $core_inputs
set_output_delay {*}$outside -max $share $core_outputs
set_output_delay {*}$outside -min 0      $core_outputs

# ----------------------------------------------------------------------------
# Port budgets on pclk
# ----------------------------------------------------------------------------

set outside [at_mean_arrival pclk]

# APB, APB reset, scan chain 15
set apb_inputs  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* presetn scan_in[15]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[15]}]
set_input_delay  {*}$outside -max $share $apb_inputs
set_input_delay  {*}$outside -min 0      $apb_inputs
set_output_delay {*}$outside -max $share $apb_outputs
set_output_delay {*}$outside -min 0      $apb_outputs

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

# The shift clocks come from one tester but are timed apart, as in mission
# mode, so a crossing outside the chains needs only one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The two clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core to APB crossings, bounded the same way.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The two clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
