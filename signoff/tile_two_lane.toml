include = ["signoff/tile_two_lane.limits.toml", "signoff/tile_two_lane_power.toml"]
design = "designs/tile_two_lane.json"

[files]
synth = "build/synth/tile_two_lane/synth.v"
def = "build/tile_two_lane/final.def"
gds = "build/tile_two_lane/final.gds"

# The workload's frames, after the table load: four aligned pairs and five large frames back to back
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
lef = "build/slice_two_lane/force_slice.lef"
gds = "build/slice_two_lane/final.gds"
lib = { slow = "build/slice_two_lane/force_slice_ss.lib", typical = "build/slice_two_lane/force_slice_tt.lib", fast = "build/slice_two_lane/force_slice_ff.lib" }
report = "build/signoff/slice_two_lane/report.json"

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

# GENERATED VIEWS
# The committed PLL views and the grid's feed points against what their generators write now: make
# pll-views, and the tile's floorplan stage.
[[rebuilt]]
committed = "views/pll/tile_pll.lef"
built = "build/views/pll/tile_pll.lef"

[[rebuilt]]
committed = "views/pll/tile_pll_*.lib"
built = "build/views/pll/tile_pll_*.lib"

[[rebuilt]]
committed = "signoff/tile_two_lane_power.toml"
built = "build/tile_two_lane/power_sources.toml"

# SCAN
# The chains are stitched in layout, so the RTL's scan outputs are tied low and its scan inputs unread.
# UNUSED FIELDS
# A force beat holds zero in bits [255:156] ("Wetherby-FPT tile interface", section Force stream).
[[allow]]
what = "constant_output"
names = ["force_out_data[156]", "force_out_data[157]", "force_out_data[158]", "force_out_data[159]", "force_out_data[160]", "force_out_data[161]", "force_out_data[162]", "force_out_data[163]", "force_out_data[164]", "force_out_data[165]", "force_out_data[166]", "force_out_data[167]", "force_out_data[168]", "force_out_data[169]", "force_out_data[170]", "force_out_data[171]", "force_out_data[172]", "force_out_data[173]", "force_out_data[174]", "force_out_data[175]", "force_out_data[176]", "force_out_data[177]", "force_out_data[178]", "force_out_data[179]", "force_out_data[180]", "force_out_data[181]", "force_out_data[182]", "force_out_data[183]", "force_out_data[184]", "force_out_data[185]", "force_out_data[186]", "force_out_data[187]", "force_out_data[188]", "force_out_data[189]", "force_out_data[190]", "force_out_data[191]", "force_out_data[192]", "force_out_data[193]", "force_out_data[194]", "force_out_data[195]", "force_out_data[196]", "force_out_data[197]", "force_out_data[198]", "force_out_data[199]", "force_out_data[200]", "force_out_data[201]", "force_out_data[202]", "force_out_data[203]", "force_out_data[204]", "force_out_data[205]", "force_out_data[206]", "force_out_data[207]", "force_out_data[208]", "force_out_data[209]", "force_out_data[210]", "force_out_data[211]", "force_out_data[212]", "force_out_data[213]", "force_out_data[214]", "force_out_data[215]", "force_out_data[216]", "force_out_data[217]", "force_out_data[218]", "force_out_data[219]", "force_out_data[220]", "force_out_data[221]", "force_out_data[222]", "force_out_data[223]", "force_out_data[224]", "force_out_data[225]", "force_out_data[226]", "force_out_data[227]", "force_out_data[228]", "force_out_data[229]", "force_out_data[230]", "force_out_data[231]", "force_out_data[232]", "force_out_data[233]", "force_out_data[234]", "force_out_data[235]", "force_out_data[236]", "force_out_data[237]", "force_out_data[238]", "force_out_data[239]", "force_out_data[240]", "force_out_data[241]", "force_out_data[242]", "force_out_data[243]", "force_out_data[244]", "force_out_data[245]", "force_out_data[246]", "force_out_data[247]", "force_out_data[248]", "force_out_data[249]", "force_out_data[250]", "force_out_data[251]", "force_out_data[252]", "force_out_data[253]", "force_out_data[254]", "force_out_data[255]"]
reason = "force beat bits [255:156] are zero by the beat format"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL holds only the ports"

# CROSSINGS
# Drafted from the specification's clocks and resets; names are the RTL's registers.
[[crossing]]
scheme = "synchroniser"
from = ["u_pll.lock"]
to = ["u_clock_reset.u_lock_sync*"]
reason = "PLL lock is asynchronous to every clock; STATUS takes it through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n", "apb_presetn", "ring_rst_n", "u_pll.lock"]
reason = "asynchronous reset pins, and loss of lock, which resets the core; each reaches only reset synchronizers: its own domain's, which asserts at once, and in every other domain that it reaches a catching one whose output passes a two-flop synchronizer, so that it asserts and releases on that domain's clock"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_pll_control_catch*", "u_clock_reset.u_pll_control_sync*", "u_apb_registers.sequence_busy"]
reason = "the PLL control's view of the core reset pin and its reset sequence hold the core reset until the PLL has lost lock; like the pins they reach only reset synchronizers, and they only prolong a reset that the pin has started"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_apb_sync*"]
reason = "the APB slave's synchronized reset, which the core catches for the core half of the APB handshake so that this half leaves reset only after the slave has cleared its request; like the pins it reaches only reset synchronizers in the core"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_core_sync*", "u_clock_reset.hold_done"]
reason = "the core's held reset, which the APB side catches for STATUS[1] and the APB half of the handshake so that they release only after the core's 16-cycle hold, whatever the core clock's rate; like the pins it reaches only reset synchronizers in another domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_atom_fifo.wr_gray*", "u_atom_fifo.rd_gray*", "u_force_fifo.wr_gray*", "u_force_fifo.rd_gray*"]
reason = "Gray-coded FIFO pointers, each read through two-flop synchronizers on the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_atom_fifo.request", "u_atom_fifo.ack", "u_force_fifo.request", "u_force_fifo.ack"]
reason = "four-phase reset handshake between the FIFO halves; each flag is held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_atom_fifo.storage*", "u_force_fifo.storage*"]
reason = "FIFO words are read only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.request", "u_apb_registers.ack"]
reason = "four-phase request and acknowledge between the APB slave and the core registers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.request_write", "u_apb_registers.request_addr*", "u_apb_registers.request_data*", "u_apb_registers.answer_data*", "u_apb_registers.answer_error"]
reason = "address, data and answer are held from the request until its acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_control.frame_error_seen"]
reason = "frame error of the last frame, one bit into STATUS"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "mode pins, held for a whole test"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice_ne.scan_in", "u_slice_nw.scan_in", "u_slice_se.scan_in", "u_slice_sw.scan_in"]
reason = "scan inputs reach the slices' chains only through the scan muxes inside them, which scan_en, held at 0 in the functional mode, switches off; in shift mode the shift constraints time them against core_clk"

# OUTLINE
