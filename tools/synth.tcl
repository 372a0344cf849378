# ============================================================================
# synth.tcl  gatesyn synthesis of giewont_cet at SS
# ============================================================================
# Run as: gatesyn tools/synth.tcl TOP NETLIST REPORT_DIR SDC THREADS RTL_FILES..

lassign $argv top netlist out_dir sdc threads
set rtl_files [lrange $argv 5 end]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT first, so the time unit, flops and clock buffers are LVT
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
                 $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                 $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
                 $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
                 $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The port driver of the constraints is an RVT buffer; it is read for timing only.
read_liberty -dont_use *_ASAP7_75t_R $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

read_liberty $lib_dir/fakeram7_256x256.lib \
             $lib_dir/fakeram7_2048x39.lib \
             $lib_dir/fakeram7_64x256.lib

# Cells left out by the configuration's settings
source $::env(FLOW_SETTINGS)
set_dont_use $synth_dont_use

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_thread_count $threads

read_rtl -top $top $rtl_files

# Registers keep their names and copies, so the duplicated hold registers
# survive and the equivalence check pairs every register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Enables, the global hold above all, become clock gates instead of
# multiplexers. The gates come with their test enable tied low, which the
# flow's recipe moves to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_L

# The core period of the configuration comes first; the constraints read it.
source $::env(CLOCK_SDC)
read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# High effort halved the placed TNS against the default, for a minute more.
# The hints over the stages lead the equivalence check through the gating.
synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/stages

report_results             > $out_dir/results.rpt
report_cell_usage          > $out_dir/cells.rpt
report_design_area         > $out_dir/area.rpt
report_checks -path_delay max -group_count 10 > $out_dir/timing.rpt

write_netlist $netlist
