# Regent-SOVA sign-off configuration

include = "signoff/regent_sova.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/regent_sova/synthesis/regent_sova.v"
odb = "build/regent_sova/final/regent_sova.odb"
gds = "build/regent_sova/final/regent_sova.gds"

# SRAM models without the kit model's access messages, and the run-time
# LEF copies that the layout was made with, whose inputs carry antenna gate
# area (the kit's LEFs have none)
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/regent_sova/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/regent_sova/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/regent_sova_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/regent_sova_shift.sdc"]

# Scan chain ports in functional mode, timed on the clock of the chains they
# serve; scan_en is held at 0 in this mode and timed on scan_clk in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

# Shift mode: the tester drives and strobes every port on scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# SRAM address pins: each has its own inv_8 beside it, and 0.055 to 0.061 ns
# at ss after placement is the best reached against the view's 0.04 ns
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*"]
reason = "the SRAM Liberty view limits address pins to 0.04 ns of slew, which no sky130hd cell meets at the slow corner; each pin is driven by its own inv_8 placed beside it"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis and stitched after global placement"

# Power
[power]
workload = "test=workload"

# Clock-domain crossings, as the specification's "Clocks and resets" section
# describes them. rst_n clears only the five first stages; each second stage
# is cleared by its own first stage alone, inside its domain, so a second
# stage still cleared from rst_n would be a crossing that no entry lists.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ch*.u_base_reset_sync.sync_stage1", "u_ch*.u_datapath_reset_sync.sync_stage1", "u_core_reset_sync.sync_stage1"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through a two-stage reset synchronizer in each clock domain, whose first stage alone it clears"

# In shift mode the same synchronizers run on scan_clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ch*.u_base_reset_sync.sync_stage1", "u_ch*.u_datapath_reset_sync.sync_stage1", "u_core_reset_sync.sync_stage1"]
modes = ["shift"]
reason = "in shift mode every domain runs on scan_clk, and rst_n is still asserted asynchronously and released through each domain's two-stage reset synchronizer, whose first stage alone it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_ch0.u_crossing_fifo.write_pointer_gray", "u_ch1.u_crossing_fifo.write_pointer_gray", "u_ch0.u_input_stage.start_count_gray", "u_ch1.u_input_stage.start_count_gray"]
reason = "Gray-coded FIFO write pointers and codeword start counts, two stages into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ch0.u_config_receiver.level_acknowledge", "u_ch1.u_config_receiver.level_acknowledge", "u_ch0.status", "u_ch1.status"]
reason = "level acknowledge toggles and each channel's datapath-out-of-reset flag, single bits held for many core_clk cycles, two stages into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ch0.u_config_receiver.u_soft_reset_sync.sync_stage2", "u_ch1.u_config_receiver.u_soft_reset_sync.sync_stage2"]
reason = "each channel's synchronized soft reset, returned to the core as its acknowledge, a single bit held for many core_clk cycles, two stages into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ch0.u_config_receiver.stop_toggle", "u_ch1.u_config_receiver.stop_toggle"]
reason = "each channel's stop toggle, which changes at an edge that samples lock low after one that sampled it high, so at most once in two channel cycles, longer than a core_clk cycle; two stages into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["ch0_lock", "ch1_lock"]
to = ["u_core.u_buffer_manager0.u_lock_sync.sync_stage1", "u_core.u_buffer_manager1.u_lock_sync.sync_stage1"]
reason = "each channel's lock input, launched on its channel clock, two stages into core_clk, where a codeword start that has not settled is taken into a stop once lock has been low for four core cycles"

# Lock is launched on its own channel clock and timed to it by the input
# delay of both modes, so its paths into its channel are timed, not
# crossings: they gate starts and FIFO writes and clear the datapath reset
# synchronizer's first stage. The command counts an input that a crossing
# names as asynchronous to every clock, so these paths are listed here.
[[crossing]]
scheme = "other"
from = ["ch0_lock", "ch1_lock"]
to = ["u_ch0.*", "u_ch1.*"]
reason = "lock is synchronous to its own channel clock, and its paths into the channel are timed against the input delay in both modes; only its path into core_clk is a crossing, listed above"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_config_registers.level_request", "u_core.u_config_registers.soft_reset"]
gated_by = ["ch0_lock", "ch1_lock", "u_ch0.u_config_receiver.lock_age", "u_ch1.u_config_receiver.lock_age"]
reason = "level request toggles and the soft reset level, single bits per channel held for many channel cycles, two stages into each channel clock; the soft reset synchronizer clears at any edge with lock low or within 7 edges of lock rising (lock_age), both timed in the channel clock"

[[crossing]]
scheme = "qualified"
from = ["u_ch0.u_crossing_fifo.entries", "u_ch1.u_crossing_fifo.entries"]
to = ["u_core.u_buffer_manager0.entry_data", "u_core.u_buffer_manager0.entry_kind", "u_core.u_buffer_manager1.entry_data", "u_core.u_buffer_manager1.entry_kind"]
reason = "FIFO words are read on core_clk only at entries that the synchronized Gray write pointer shows written, so each word is stable while it is read"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_config_registers.level_data"]
to = ["u_ch0.u_config_receiver.level", "u_ch1.u_config_receiver.level"]
reason = "level words are held unchanged from a level request toggle until its acknowledge returns; a channel loads them only on the synchronized request toggle"
