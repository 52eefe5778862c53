include = "signoff/tile.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tile/synth.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

# The workload's two frames, after the table load
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

# HARDENED SLICE
[[macro]]
name = "force_slice"
lef = "build/slice/force_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/force_slice_ss.lib", typical = "build/slice/force_slice_tt.lib", fast = "build/slice/force_slice_ff.lib" }

# MEMORIES
# The kit's macros with the project's models, which replace words on a write.
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# PLL
[[macro]]
name = "tile_pll"
lef = "views/pll/tile_pll.lef"
lib = { slow = "views/pll/tile_pll_ss.lib", typical = "views/pll/tile_pll_tt.lib", fast = "views/pll/tile_pll_ff.lib" }
model = ["models/tile_pll_model.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n", "apb_presetn", "ring_rst_n"]
reason = "asynchronous reset pins, each released through a reset synchronizer in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll/lock"]
reason = "PLL lock is asynchronous to every clock; it enters the core reset and STATUS through synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_atom_fifo.*gray*", "u_force_fifo.*gray*"]
reason = "Gray-coded FIFO pointers, each read through a two-flop synchronizer on the other side"

[[crossing]]
scheme = "qualified"
from = ["u_atom_fifo.*", "u_force_fifo.*"]
reason = "FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.*request*", "u_apb_registers.*ack*"]
reason = "toggle handshake between the APB slave and the core registers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.*"]
reason = "request and read data held stable from the toggle until its acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_control.*", "u_clock_reset.*"]
reason = "frame-done parity, frame error seen, core and fabric reset status, each one bit through a synchronizer"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en", "u_apb_registers.*pll*"]
reason = "mode pins are held for a whole test; PLL dividers move only while the PLL is disabled"
