include = "signoff/ulrx_eco3.limits.toml"
design = "eco/ulrx_eco3.json"
patience = 3

# ECO 3 on the routed release 1.3 layout (eco/eco.mk, eco/eco2.mk and eco/eco3.mk build every file named
# here)
# The synthesized netlist is the patched copy's, so that equivalence proves the ECO against the changed
# RTL.
[vars]
eco3 = "build/eco3"

[files]
synth = "$eco3/synth/ulrx.v"
def = "$eco3/results/6_final.def"
gds = "$eco3/results/6_final.gds"

# what the ECO may not change, against the rebuilt ECO 2 layout
# Only the gates of the patch and the fill around them are new, and only the nets that they touch are
# routed again and the clock trunks that had wire below M6 joined again on M6 and M7, so ports, pin shapes
# and order, the outline, every placed cell and the clock tree stay.
[frozen]
start = "$eco3/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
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
model = ["build/eco3/src/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco3/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco3/src/tb/models/fakeram_256x64.sv"]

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


# targets of the ECO, set from the gate patch (build/eco3/gate_patch.txt) and a trial of the stage with it,
# before the layout run
# The patch adds 32 gates and no start cell moves, goes or changes size. The nets routed again are the 32
# new ones, the routed nets that the gates read or whose loads move to them, and the three clock trunks
# with wire below M6; the trial routed 89.
[[goal]]
figure = "cells_added"
max = 32

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 90

# ECO 2's budget: the block keeps to 2.0% per rail and leaves the chip 1.0%
[[goal]]
figure = "ir_drop_pct"
max = 2.0
