include = "signoff/ulrx_eco2.limits.toml"
design = "eco/ulrx_eco1.json"
patience = 3

# ECO 2 on the routed release 1.2 layout (eco/eco.mk and eco/eco2.mk build every file named here)
# The netlist is ECO 1's, so the synthesized netlist stays the patched copy's of ECO 1.
[vars]
eco = "build/eco1"
eco2 = "build/eco2"

[files]
synth = "$eco/synth/ulrx.v"
def = "$eco2/results/6_final.def"
gds = "$eco2/results/6_final.gds"

# what the ECO may not change, against the rebuilt ECO 1 layout
# ECO 2 adds supply shapes on M5 to M9 and nothing else: no cell, connection or signal wire changes, and
# the layers below M5 and above V8 keep every shape. M5 and M9 hold the pads of the new V5 and V8 vias.
[frozen]
start = "$eco2/start.def"
keep = ["ports", "netlist", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "V9", "Pad"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros, with the project's models: the kit's 128x64 model is empty and the others OR writes
[[macro]]
name = "fakeram7_128x64"
model = ["build/eco1/src/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco1/src/tb/models/fakeram_256x64.sv"]

# scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chained after the floorplan, so the RTL ties scan_out low and reads no scan_in"

# carry-save registers that synthesis recodes
# Each product or partial sum is kept as a sum word and a carry word, and only their total is used.
# Synthesis may split that total differently between the two words and drops the carry's constant
# low bits, so these registers have no one-to-one partner. The equivalence proof of the whole
# netlist, with registers free, covers them, and the accumulators and rounded sums behind them rest
# on the random runs.
[[retimed]]
registers = ["g_lane*.u_lane.product_carry*", "u_weight_engine.g_lanes*.u_lane.u_cmac.product_carry*", "u_eq_combine.partial_*"]
reason = "synthesis recodes the split of each carry-save pair between its sum and carry words; the total is unchanged"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter through two-flop synchronizers"

# inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["s_iq_tlast", "s_iq_tuser", "s_iq_tdata", "s_ch_tuser", "apb_pprot", "apb_pstrb", "apb_pwdata"]
reason = "the interface frames both streams by the block's own count, so tlast and the carrier, symbol, PRB, antenna and bundle fields of tuser are not read, nor IQ bits 255 to 220; apb_pprot is ignored, and no register has writable bits above 19, so pwdata 31 to 20 and pstrb 3 are not read"

# outputs that the specification fixes
[[allow]]
what = "constant_output"
names = ["m_llr_tkeep", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[25]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "every LLR beat is full, so tkeep is always 8'hFF; no register has a field above bit 19, and these bits of the ID value 0x554C5258 are 0, so they always read 0"

# crossings between core_clk and apb_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request", "u_config_cdc.acknowledge", "u_config_cdc.need", "u_config_cdc.cfg_valid"]
reason = "the four-phase handshake of the configuration transfer, its reload request after a core reset, and the committed flag read in STATUS, each through a two-flop ulrx_sync"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.stage[1]"]
reason = "the synchronized APB reset is synchronized again into the core domain, where it tells a reset shared with the APB domain from a core reset alone"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.applied_cfg"]
to = ["u_config_cdc.staging"]
reason = "the applied set is held stable while its request is high, and the staging copy is enabled from the synchronized request"

# targets of the ECO, set from the plan before the layout run
# The specification's 3% per rail is a locked limit that this file can't override. The chip's grid adds
# its own drop to the block's, so the block keeps to 2.0% per rail and leaves the chip 1.0%; the figure
# is the worst rail's.
[[goal]]
figure = "ir_drop_pct"
max = 2.0

# The patch adds straps, vias and pillars only, on sites clear of every signal wire. The one net whose
# wiring changes is VDD, which gains them.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1
