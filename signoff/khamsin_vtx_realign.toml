include = "signoff/khamsin_vtx_realign.limits.toml"
design = "build/realign/design.json"

# release 1.2: the re-alignment fix as an ECO on release 1.1's final layout. The settings below
# the files are release 1.1's. The design file is written by make for the patched copy of the
# sources, with the patched bench and its eighth run, test=realign.
[vars]
flow = "flow-realign"
stage = "6_final"

[files]
synth = "build/$flow/results/1_synth.v"
odb = "build/$flow/results/$stage.odb"
gds = "build/$flow/results/6_final.gds"

[frozen]
start = "build/flow/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_26285_", "_26286_", "_26287_", "_27377_", "_27380_", "_27381_", "_27382_", "_27383_",
  "_27384_", "_27385_", "_27386_", "_27387_", "_27388_", "_27389_", "_27392_", "_27395_",
  "_27396_", "_27399_", "_27400_", "_27401_", "_27402_", "_27404_", "_27405_", "_27406_",
  "_27407_", "_27408_", "_27409_", "_27410_", "_27411_", "_27412_", "_27413_", "_27414_",
  "_27423_", "_27426_", "_27432_", "_27433_", "_27434_", "_27435_", "_27436_", "_27437_",
  "_27438_", "_27439_", "_27440_", "_27441_", "_27442_", "_27443_", "_27444_", "_27447_",
  "_27450_", "_27451_", "_27460_", "_27461_", "_27462_", "_27463_", "_27464_", "_27465_",
  "_27466_", "_27471_", "_27474_", "_27475_", "_27476_", "_27477_", "_27479_", "_27480_",
  "_27481_", "_27482_", "_27483_", "_27484_", "_27485_", "_27486_", "_27492_", "_27494_",
  "_27497_", "_27500_", "_27501_", "_27502_", "_27503_", "_27505_", "_27506_", "_27507_",
  "_27508_", "_27509_", "_27510_", "_27511_", "_27512_", "_27513_", "_35073_", "_35074_",
  "_35075_", "_35076_", "_35077_", "_35078_", "_35079_", "_35080_", "_35383_", "_35384_",
  "_35385_", "_35386_", "_35387_", "_35388_", "_35389_", "_35390_", "place12133",
  "eco_realign_flop_*"
]
reason = "the 86 cells of the old data cones of the 16 changed indication registers that nothing else reads are removed; eight registers that synthesis left without a name (_35073_ to _35080_) take the names that the ECO's synthesis gives them (_35383_ to _35390_), so that equivalence pairs them, and count as removed and added; place12133 is repaired from sg13g2_buf_2 to sg13g2_buf_4 by the ECO stage after the new cells loaded its net, and legalization moves it; the 34 new flops (eco_realign_flop_*) are added sinks of leaves of their own stage clocks, with no new leaf buffer"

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

# frozen figures, set from the synthesized difference (scripts/eco_diff.py on the two synthesized
# netlists) before the ECO ran: 417 cells and 34 flops brought in, with 1,581 pins, and 110 cells
# of the start that only the old data pins of the 16 changed registers read. Added cells may
# exceed the 451 by half again for repair buffers, ties, diodes and the renamed registers. Only a
# cell that repair resizes may move. The rerouted nets are at most one per pin of the new cells
# and three more per new flop (scan link, scan enable and clock leaf), 1,683, rounded up.
[[goal]]
figure = "cells_added"
max = 677

[[goal]]
figure = "cells_removed"
max = 110

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "cells_moved"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 1700

# release 1.1's behaviour: the receiver's field tied high, so that a V2 is decoded whenever its
# saved V1 is there
[[fault]]
patch = "tests/cases/realign_field_high/field_high.patch"
fails = "bench:run/test=realign"
