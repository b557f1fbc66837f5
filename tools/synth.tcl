set out $::env(SYNTH_DIR)
set top $::env(SYNTH_TOP)

set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)

# pads and kit-only cells stay where the rtl puts them
set_dont_use $::env(SYNTH_DONT_USE)

# registers keep their rtl names and polarity for the rtl and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# clock gates stay even where always enabled
set_dont_touch [get_cells {u_core.u_cg_*.u_cell u_core.u_*_clk_mux.u_cell}]

synthesize -stages $out/stages
write_netlist -flat $out/$top.synth.v
write_reference -findings $out/$top.ref.findings $out/$top.ref.v

report_results
report_cell_usage -flat > $out/$top.cells.rpt
report_checks -path_count 5 > $out/$top.timing.rpt
