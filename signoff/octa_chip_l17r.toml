include = "signoff/octa_chip_l17.limits.toml"
name = "octa_chip_l17r"
design = "build/l17r/design.json"

# release 3.3: the wide-capture derivative laid out anew on release 3.1's sources with the repairs in l17r/, in release
# 3.0's outline with its pads, clocks, modes and layout settings; transition limits on every clock in every mode
[files]
synth = "build/l17r/synth/octa_chip.synth.v"
def = "build/l17r/flow/final.def"
gds = "build/l17r/flow/octa_chip.gds"

# release 3.0's outline: a square core of 2023.5 um inside the same 65-pad ring
[[goal]]
figure = "die_area_um2"
max = 7767369

# the routed DEF needs the pads' and bond pads' views beside the kit's technology and cells
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# the kit's default corners, with the pad cells' views at the same core supply and temperature
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/l17r/src/tb/sram_512x64_model.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["build/l17r/src/tb/sram_512x32_model.v"]

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/func_133lp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_133lp.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist_133lp.sdc"]

# scan capture: the former link and ring domains meet core registers on one clock, so hold is
# checked across them with no crossing exception
[[mode]]
name = "capture"
sdc = ["constraints/capture_133lp.sdc"]

[[timing.macro_pin]]
name = ["u_pad_map_data_*/pad", "u_pad_map_valid/pad", "u_pad_link_stall/pad", "u_pad_ring_out/pad"]
reason = "the 5 pF board load is above the pad's Liberty maximum of 2.1 pF but inside its delay tables of 1 to 15 pF"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.u_pixel_fifo.wr_gray_q", "u_core.u_link_rx.u_pixel_fifo.rd_gray_q", "u_core.u_map.u_map_fifo.wr_gray_q", "u_core.u_map.u_map_fifo.rd_gray_q"]
reason = "FIFO pointers in Gray code, which change one bit per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.update_toggle_q", "u_core.u_ring.start_toggle_q", "u_core.u_ring.clear_toggle_q", "u_core.u_ring.restart_q"]
reason = "ring toggles and the restart level, each stable for many cycles of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_bist.busy_q", "u_core.u_bist.done_q", "u_core.u_bist.fail_q", "u_core.u_pass.overrun", "u_core.u_pass.line_length_error", "u_core.u_link_rx.pixel_fifo_overflow", "u_core.u_reset_seq.streaming"]
reason = "status levels and sticky flags, which the ring reads bit by bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_core_stream_rst_sync.stage2_q"]
reason = "the core stream reset, which the restart sequencer waits on as a level"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_rx.u_pixel_fifo.storage_q", "u_core.u_map.u_map_fifo.storage_q"]
reason = "FIFO words, selected by the read pointer only after the write pointer has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.noise_floor_q"]
reason = "the noise floor, held from the ring load and copied on the synchronized update toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_bist.buffer_misr_q", "u_core.u_bist.map_misr_q"]
reason = "signatures held once done has risen, captured by the chain only after the synchronized done"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_reset_seq.stream_reset"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through a reset_sync in each domain"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test pins, held by case analysis in every timing mode and 0 in normal operation"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
reason = "scan flops and chains are added in the layout flow and are compared in functional mode"
