include = "signoff/khamsin_vtx.limits.toml"
design = "design.json"

# The gate-level runs of the final netlist come close to the command's 20-minute time-out: the
# slowest, test=pointer_events, took 1,143 s of processor time in the sign-off run of the build
# of 43bcb65, within 5% of the limit. The final netlist's simulation is ten to thirteen times
# slower than the synthesized one's (clock tree, repair and hold buffers, scan enable tree, ties),
# and the run record of release 1.2 chose this factor for a run within 10% of the limit. No run is
# shortened or dropped.
patience = 1.5

[vars]
flow = "flow"
stage = "6_final"

[files]
synth = "build/$flow/results/1_synth.v"
odb = "build/$flow/results/$stage.odb"
gds = "build/$flow/results/6_final.gds"

# The power window ends with the status poll, ahead of the restart and flush case at the end
# of the run, whose add_en outage and re-alignment are not traffic.
[power]
workload = "test=workload"
to_ns = "workload_end_ns"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; the RTL leaves scan_in unread and ties scan_out low"

[[timing.offset]]
name = ["u_core_occ/u_select_latch/u_cell", "u_pkt_occ/u_select_latch/u_cell"]
reason = "each select latch takes scan_en in shift and is clocked by scan_clk at its controller, ahead of the tree below the controller's mux, so that its select moves while scan_clk is low at the mux; its margin is timed against its own clock"

[[allow]]
what = "latch"
names = ["u_core_occ.u_select_latch.u_cell", "u_pkt_occ.u_select_latch.u_cell"]
reason = "each clock controller's output mux takes its select from a latch that is open while scan_clk is low, so that the mux changes over only while its scan_clk input is low"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func", "capture"]
reason = "scan_out is read only in shift, when each chain runs on scan_clk; in func and capture the last flop of a chain runs on its functional clock and the tester ignores the pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_cpu_if.req_level", "u_regfile.ack_level", "u_regfile.int_level"]
reason = "request, acknowledge and interrupt levels of the register handshake, each through a two-flop vtx_sync of the far domain"

[[crossing]]
scheme = "qualified"
from = ["u_cpu_if.hold_we", "u_cpu_if.hold_addr", "u_cpu_if.hold_wdata", "u_regfile.core_rdata"]
reason = "held request and read data words, which the far side loads only after its synchronized request or acknowledge level has changed"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pkt_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin asserts asynchronously and is released through a vtx_reset_sync of its own domain, and the far half of the register handshake takes the other domain's pin through a vtx_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "pkt_rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "in both test modes vtx_reset_sync passes the raw reset pin to its domain, and the tester holds every reset pin inactive"

# release 1.1's behaviour: the receiver's field tied high, so that a V2 is decoded whenever its
# saved V1 is there
[[fault]]
patch = "tests/cases/realign_field_high/field_high.patch"
fails = "bench:run/test=realign"
