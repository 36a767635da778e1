# ----------------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of rpe_top
# ----------------------------------------------------------------------------

# Files and settings come from the SYNTH_* variables that tools.mk sets.

set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the units (ps, fF), so a standard-cell file leads.
read_liberty {*}$env(SYNTH_LIBS)
read_lef     {*}$env(SYNTH_LEFS)
flow_source  $env(PLATFORM_DIR)/setRC.tcl

# Cells the platform bars
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Flip-flops are all DFFHQNx1 in LVT, which the flow swaps for SDFHx1. Every
# other flip-flop and latch either has no scan twin or would break that swap.
lappend barred DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* DFFHQNx2* DFFHQNx3*
lappend barred DFFHQNx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_SL

set_dont_use $barred

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their names and are not merged, so that the sign-off RTL
# check can pair them with the source. Stored values keep their polarity for
# the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs {rst_n ring_rst_n}

# Module counts come from a second run that keeps every module.
if {$env(SYNTH_KEEP_MODULES)} {
    set_keep_hierarchy -all
}

read_rtl -top $env(SYNTH_TOP) {*}$env(SYNTH_RTL)
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Instantiated clock gates stay, also one whose enable is constant.
set clock_gates [get_cells -hierarchical *u_icg]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# High effort builds at medium as well and keeps the better netlist. It cost
# about three minutes and gave 2.4% fewer cells at this block.
synthesize -effort high -stages $env(SYNTH_STAGES)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

report_results                 > $env(SYNTH_DIR)/results.rpt
report_checks -path_count 10   > $env(SYNTH_DIR)/paths.rpt
report_checks -path_count 200 -format end > $env(SYNTH_DIR)/endpoints.rpt
report_estimate                > $env(SYNTH_DIR)/estimate.rpt
report_cell_usage              > $env(SYNTH_DIR)/cells.rpt
report_check_types             > $env(SYNTH_DIR)/electrical.rpt
write_register_record          $env(SYNTH_DIR)/registers.tsv

write_netlist $env(SYNTH_NETLIST)
