# Kankan-FRL top, release 1.5: a new layout of the fixed sources, with spare cell clusters, around the partition of release 1.5

include = ["signoff/kankan_frl.limits.toml", "signoff/kankan_frl.power.toml"]
design = "$src/design.json"
patience = 3

# the patched copy of the sources
[vars]
src = "build/src"

[files]
synth = "build/kankan_frl/synth.v"
def = "build/spare/kankan_frl/spare.def"
gds = "build/spare/kankan_frl/kankan_frl.gds"

[[mode]]
name = "func"
sdc = ["constraints/kankan_frl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kankan_frl.shift.sdc"]

# the hardened lane partition, with the views of its spare stage and the verdict of its release 1.5 run
[[macro]]
name = "frl_lane"
lef = "build/spare/frl_lane/frl_lane.lef"
gds = "build/spare/frl_lane/frl_lane.gds"
lib = { slow = "build/spare/frl_lane/frl_lane_SS.lib", typical = "build/spare/frl_lane/frl_lane_TT.lib", fast = "build/spare/frl_lane/frl_lane_FF.lib" }
report = "build/signoff/frl_lane-1.5/report.json"

# the committed abstract and timing models of release 1.5, held to the ones just built
[[rebuilt]]
committed = "views/release-1.5/kankan_frl.lef"
built = "build/handoff-1.5/kankan_frl.lef"

[[rebuilt]]
committed = "views/release-1.5/kankan_frl_*.lib"
built = "build/handoff-1.5/kankan_frl_*.lib"

# the partition's register files, at both levels
[[macro]]
name = "fakeregfile_128x64"
model = ["$src/tb/macro/fakeregfile_128x64.sv"]

# scan flops and chains are put in by the layout scripts
[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, and the partitions' scan inputs, tied low in the RTL, join the chains there"

# Crossings of the sideband FIFOs and the resets
[[crossing]]
scheme = "synchroniser"
from = ["*write_gray*", "*read_gray*"]
reason = "Gray-coded FIFO pointers, two flops in the other domain"

[[crossing]]
scheme = "qualified"
from = ["*storage*"]
reason = "FIFO words, read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_sb_n"]
modes = ["func"]
reason = "outside resets, asserted at once and released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_sb_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets in step with the shift clock"

# Port budgets beyond the specification's, for the scan ports and the shift mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# lockup latches between clock trees on the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from one clock tree to another holds its bit for half a cycle in a latch on the launching clock"

# Each review finding has a run, and a deliberately broken copy of the
# design that makes that run fail
[[fault]]
patch = "$src/tests/faults/copy_small_buffer.patch"
fails = "bench:run/test=copy"

[[fault]]
patch = "$src/tests/faults/errors_root_count.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "$src/tests/faults/formats_ten_bits.patch"
fails = "bench:run/test=formats"

[[fault]]
patch = "$src/tests/faults/framing_any_control.patch"
fails = "bench:run/test=framing"

[[fault]]
patch = "$src/tests/faults/framing_dsc_overlay.patch"
fails = "bench:run/test=framing"

[[fault]]
patch = "$src/tests/faults/reset_core_fill.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "$src/tests/faults/reset_core_sideband.patch"
fails = "bench:run/test=reset_core"

[[fault]]
patch = "$src/tests/faults/reset_sb_core_side.patch"
fails = "bench:run/test=reset_sb"

[[fault]]
patch = "$src/tests/faults/skew_five.patch"
fails = "bench:run/test=skew"

[[fault]]
patch = "$src/tests/faults/windows_shared_queue.patch"
fails = "bench:run/test=windows"

[[fault]]
patch = "$src/tests/faults/reset_offer_ready.patch"
fails = "bench:run/test=reset_offer"
