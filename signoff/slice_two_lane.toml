include = "signoff/slice_two_lane.limits.toml"
design = "designs/slice_two_lane.json"

[files]
synth = "build/slice_two_lane/synth.v"
def = "build/slice_two_lane/final.def"
gds = "build/slice_two_lane/final.gds"

# The workload's frames, after the table load: four aligned pairs and five large frames back to back
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

# MEMORIES
# The kit's macros with the project's models, which replace words on a write.
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# The bench is the tile's, so its memories and PLL need their models here too.
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name = "tile_pll"
lef = "views/pll/tile_pll.lef"
lib = { slow = "views/pll/tile_pll_ss.lib", typical = "views/pll/tile_pll_tt.lib", fast = "views/pll/tile_pll_ff.lib" }
model = ["models/tile_pll_model.sv"]

# SCAN
# The chains are stitched in layout, so the RTL's scan outputs are tied low and its scan inputs unread.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL holds only the ports"

# UNUSED FIELDS
# Bits [125:83] of a feed record carry no field in any record kind ("Arithmetic and number formats", section
# Records and beats), so the slice never reads them.
[[allow]]
what = "unread_input"
names = ["feed_data[83]", "feed_data[84]", "feed_data[85]", "feed_data[86]", "feed_data[87]", "feed_data[88]", "feed_data[89]", "feed_data[90]", "feed_data[91]", "feed_data[92]", "feed_data[93]", "feed_data[94]", "feed_data[95]", "feed_data[96]", "feed_data[97]", "feed_data[98]", "feed_data[99]", "feed_data[100]", "feed_data[101]", "feed_data[102]", "feed_data[103]", "feed_data[104]", "feed_data[105]", "feed_data[106]", "feed_data[107]", "feed_data[108]", "feed_data[109]", "feed_data[110]", "feed_data[111]", "feed_data[112]", "feed_data[113]", "feed_data[114]", "feed_data[115]", "feed_data[116]", "feed_data[117]", "feed_data[118]", "feed_data[119]", "feed_data[120]", "feed_data[121]", "feed_data[122]", "feed_data[123]", "feed_data[124]", "feed_data[125]"]
reason = "feed record bits [125:83] hold no field in any of the four record kinds"

# The slice's clock gates take scan_en as their test enable, and test_mode acts at the top only, on the
# PLL's reference bypass and enable.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the port exists so that all four slices match the tile's test pins; nothing inside the slice depends on the mode"

# CROSSINGS
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "mode pins, held for a whole test"

# SLICE PORT BUDGETS
# Both sides register every boundary signal, so each way gets half the core period, counted from the mean register
# arrival on each side, the same at all four placements.
[[timing.port]]
name = ["core_rst_n", "feed_valid", "feed_data", "partial_ready", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.357]

[[timing.port]]
name = ["feed_ready", "partial_valid", "partial_data", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.357]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# OUTLINE
