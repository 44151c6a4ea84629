# exu sign-off entries of the implementation
# The configuration includes this file after the limits: macros, modes,
# crossings, scan, structure and feed points.

# Metal density after fill
[decks]
density = true

# The SRAMs, timed with the process kit's own Liberty at each corner role,
# the files that synthesis, the layout flow and the hand-off views read.
# Named here because sign-off would otherwise take the flow platform's copy
# of a view where that folder has one.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "func122"
sdc = ["constraints/func122.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Crossings between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.control_req_q", "u_ring.control_seen_q", "u_ring.status_req_q", "u_ring.status_seen_q"]
reason = "toggles of the control and status handshakes, each taken by an exu_sync pair in the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring.control_hold_q", "u_ring.control_hold_spare_q", "u_ring.status_hold_q", "u_ring.status_hold_spare_q"]
reason = "held control and status words, taken in the receiving clock only when the synchronized toggle changes"

# Reset inputs
# Each entry names the synchronizers that the reset reaches. Its reason says,
# for each clock, why the assertion is safe where it meets registers that the
# reset does not clear.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.*", "u_ring.u_core_link_reset.*", "u_ring.u_ring_link_reset.*", "u_ring.u_core_control_reset.*"]
modes = ["func", "func122"]
reason = "released through exu_reset_sync in each clock. In core_clk the core reset is sampled and asserted by registers, so it changes nothing between edges, and the control handshake's core-end synchronizer holds the assertion and clears every core-end control register just after one edge, so no control register or word that the core takes changes between edges. The status link resets clear the status handshake at once, and the only registers left uncleared that take those cleared flops are the two status clock gates, whose latch decides for a whole word (ring_status_q and status_hold_q load whole or keep their word). In ring_clk the ring link reset clears the control handshake's ring end at once, with ring_clk stopped too; the only register left uncleared that takes it is control_hold_q, whose load enable it may change, and a held word is read only where a toggle has arrived, no toggle leaves while the ring end is held, and every toggle reloads control_hold_q at its own edge"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_ring_reset.*", "u_ring.u_core_link_reset.*", "u_ring.u_ring_link_reset.*", "u_ring.u_core_control_reset.*"]
modes = ["func", "func122"]
reason = "released through exu_reset_sync in each clock. In ring_clk the ring reset clears the chain, the control bytes and ring_status_q at once, and the ring link reset clears the control handshake's ring end at once; the only register that they leave uncleared and that takes them is control_hold_q, which is read only where a toggle has arrived, while no toggle leaves during the assertion and every toggle reloads it at its own edge. In core_clk the control handshake's core-end synchronizer clears every core-end control register just after one edge, and the status link resets reach only the two status clock gates' latches, as for core_rst_n"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode takes both resets straight from their ports, and they stay released while the chains shift"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and the chains are stitched by location after global placement"

# Structure
[[allow]]
what = "unread_input"
names = ["s_axi_wlast"]
reason = "write beats are counted from AWLEN, as the interface states, so WLAST carries nothing further"

# Static IR drop from the feed points
# The chip's TopMetal2 rails are assumed to cross the block every 200 um, at
# y = 100 um and every 200 um above, and each crossing with a TopMetal1 strap
# of the same net feeds it. Crossings inside the keep-out are left out. The
# points follow the outline and straps of the final DEF.
# Power and IR drop are judged in func122, the larger load, with the
# workload's core_clk at that mode's period
[power]
mode = "func122"
workload = "+test=workload +seed=12 +period_ns=8.138"
# >>> generated by flow/power_sources.py (make power-sources), do not edit
sources.VDD = [
  ["TopMetal1", 277.2, 100.0], ["TopMetal1", 378.0, 100.0], ["TopMetal1", 478.8, 100.0], ["TopMetal1", 579.6, 100.0],
  ["TopMetal1", 680.4, 100.0], ["TopMetal1", 781.2, 100.0], ["TopMetal1", 882.0, 100.0], ["TopMetal1", 982.8, 100.0],
  ["TopMetal1", 1083.6, 100.0], ["TopMetal1", 1184.4, 100.0], ["TopMetal1", 1285.2, 100.0], ["TopMetal1", 1386.0, 100.0],
  ["TopMetal1", 1486.8, 100.0], ["TopMetal1", 1587.6, 100.0], ["TopMetal1", 1688.4, 100.0], ["TopMetal1", 75.6, 300.0],
  ["TopMetal1", 176.4, 300.0], ["TopMetal1", 277.2, 300.0], ["TopMetal1", 378.0, 300.0], ["TopMetal1", 478.8, 300.0],
  ["TopMetal1", 579.6, 300.0], ["TopMetal1", 680.4, 300.0], ["TopMetal1", 781.2, 300.0], ["TopMetal1", 882.0, 300.0],
  ["TopMetal1", 982.8, 300.0], ["TopMetal1", 1083.6, 300.0], ["TopMetal1", 1184.4, 300.0], ["TopMetal1", 1285.2, 300.0],
  ["TopMetal1", 1386.0, 300.0], ["TopMetal1", 1486.8, 300.0], ["TopMetal1", 1587.6, 300.0], ["TopMetal1", 1688.4, 300.0],
  ["TopMetal1", 75.6, 500.0], ["TopMetal1", 176.4, 500.0], ["TopMetal1", 277.2, 500.0], ["TopMetal1", 378.0, 500.0],
  ["TopMetal1", 478.8, 500.0], ["TopMetal1", 579.6, 500.0], ["TopMetal1", 680.4, 500.0], ["TopMetal1", 781.2, 500.0],
  ["TopMetal1", 882.0, 500.0], ["TopMetal1", 982.8, 500.0], ["TopMetal1", 1083.6, 500.0], ["TopMetal1", 1184.4, 500.0],
  ["TopMetal1", 1285.2, 500.0], ["TopMetal1", 1386.0, 500.0], ["TopMetal1", 1486.8, 500.0], ["TopMetal1", 1587.6, 500.0],
  ["TopMetal1", 1688.4, 500.0], ["TopMetal1", 75.6, 700.0], ["TopMetal1", 176.4, 700.0], ["TopMetal1", 277.2, 700.0],
  ["TopMetal1", 378.0, 700.0], ["TopMetal1", 478.8, 700.0], ["TopMetal1", 579.6, 700.0], ["TopMetal1", 680.4, 700.0],
  ["TopMetal1", 781.2, 700.0], ["TopMetal1", 882.0, 700.0], ["TopMetal1", 982.8, 700.0], ["TopMetal1", 1083.6, 700.0],
  ["TopMetal1", 1184.4, 700.0], ["TopMetal1", 1285.2, 700.0], ["TopMetal1", 1386.0, 700.0], ["TopMetal1", 1486.8, 700.0],
  ["TopMetal1", 1587.6, 700.0], ["TopMetal1", 1688.4, 700.0], ["TopMetal1", 75.6, 900.0], ["TopMetal1", 176.4, 900.0],
  ["TopMetal1", 277.2, 900.0], ["TopMetal1", 378.0, 900.0], ["TopMetal1", 478.8, 900.0], ["TopMetal1", 579.6, 900.0],
  ["TopMetal1", 680.4, 900.0], ["TopMetal1", 781.2, 900.0], ["TopMetal1", 882.0, 900.0], ["TopMetal1", 982.8, 900.0],
  ["TopMetal1", 1083.6, 900.0], ["TopMetal1", 1184.4, 900.0], ["TopMetal1", 1285.2, 900.0], ["TopMetal1", 1386.0, 900.0],
  ["TopMetal1", 1486.8, 900.0], ["TopMetal1", 1587.6, 900.0], ["TopMetal1", 1688.4, 900.0], ["TopMetal1", 75.6, 1100.0],
  ["TopMetal1", 176.4, 1100.0], ["TopMetal1", 277.2, 1100.0], ["TopMetal1", 378.0, 1100.0], ["TopMetal1", 478.8, 1100.0],
  ["TopMetal1", 579.6, 1100.0], ["TopMetal1", 680.4, 1100.0], ["TopMetal1", 781.2, 1100.0], ["TopMetal1", 882.0, 1100.0],
  ["TopMetal1", 982.8, 1100.0], ["TopMetal1", 1083.6, 1100.0], ["TopMetal1", 1184.4, 1100.0], ["TopMetal1", 1285.2, 1100.0],
  ["TopMetal1", 1386.0, 1100.0], ["TopMetal1", 1486.8, 1100.0], ["TopMetal1", 1587.6, 1100.0], ["TopMetal1", 1688.4, 1100.0],
  ["TopMetal1", 75.6, 1300.0], ["TopMetal1", 176.4, 1300.0], ["TopMetal1", 277.2, 1300.0], ["TopMetal1", 378.0, 1300.0],
  ["TopMetal1", 478.8, 1300.0], ["TopMetal1", 579.6, 1300.0], ["TopMetal1", 680.4, 1300.0], ["TopMetal1", 781.2, 1300.0],
  ["TopMetal1", 882.0, 1300.0], ["TopMetal1", 982.8, 1300.0], ["TopMetal1", 1083.6, 1300.0], ["TopMetal1", 1184.4, 1300.0],
  ["TopMetal1", 1285.2, 1300.0], ["TopMetal1", 1386.0, 1300.0], ["TopMetal1", 1486.8, 1300.0], ["TopMetal1", 1587.6, 1300.0],
  ["TopMetal1", 1688.4, 1300.0],
]
sources.VSS = [
  ["TopMetal1", 327.6, 100.0], ["TopMetal1", 428.4, 100.0], ["TopMetal1", 529.2, 100.0], ["TopMetal1", 630.0, 100.0],
  ["TopMetal1", 730.8, 100.0], ["TopMetal1", 831.6, 100.0], ["TopMetal1", 932.4, 100.0], ["TopMetal1", 1033.2, 100.0],
  ["TopMetal1", 1134.0, 100.0], ["TopMetal1", 1234.8, 100.0], ["TopMetal1", 1335.6, 100.0], ["TopMetal1", 1436.4, 100.0],
  ["TopMetal1", 1537.2, 100.0], ["TopMetal1", 1638.0, 100.0], ["TopMetal1", 1738.8, 100.0], ["TopMetal1", 25.2, 300.0],
  ["TopMetal1", 126.0, 300.0], ["TopMetal1", 226.8, 300.0], ["TopMetal1", 327.6, 300.0], ["TopMetal1", 428.4, 300.0],
  ["TopMetal1", 529.2, 300.0], ["TopMetal1", 630.0, 300.0], ["TopMetal1", 730.8, 300.0], ["TopMetal1", 831.6, 300.0],
  ["TopMetal1", 932.4, 300.0], ["TopMetal1", 1033.2, 300.0], ["TopMetal1", 1134.0, 300.0], ["TopMetal1", 1234.8, 300.0],
  ["TopMetal1", 1335.6, 300.0], ["TopMetal1", 1436.4, 300.0], ["TopMetal1", 1537.2, 300.0], ["TopMetal1", 1638.0, 300.0],
  ["TopMetal1", 1738.8, 300.0], ["TopMetal1", 25.2, 500.0], ["TopMetal1", 126.0, 500.0], ["TopMetal1", 226.8, 500.0],
  ["TopMetal1", 327.6, 500.0], ["TopMetal1", 428.4, 500.0], ["TopMetal1", 529.2, 500.0], ["TopMetal1", 630.0, 500.0],
  ["TopMetal1", 730.8, 500.0], ["TopMetal1", 831.6, 500.0], ["TopMetal1", 932.4, 500.0], ["TopMetal1", 1033.2, 500.0],
  ["TopMetal1", 1134.0, 500.0], ["TopMetal1", 1234.8, 500.0], ["TopMetal1", 1335.6, 500.0], ["TopMetal1", 1436.4, 500.0],
  ["TopMetal1", 1537.2, 500.0], ["TopMetal1", 1638.0, 500.0], ["TopMetal1", 1738.8, 500.0], ["TopMetal1", 25.2, 700.0],
  ["TopMetal1", 126.0, 700.0], ["TopMetal1", 226.8, 700.0], ["TopMetal1", 327.6, 700.0], ["TopMetal1", 428.4, 700.0],
  ["TopMetal1", 529.2, 700.0], ["TopMetal1", 630.0, 700.0], ["TopMetal1", 730.8, 700.0], ["TopMetal1", 831.6, 700.0],
  ["TopMetal1", 932.4, 700.0], ["TopMetal1", 1033.2, 700.0], ["TopMetal1", 1134.0, 700.0], ["TopMetal1", 1234.8, 700.0],
  ["TopMetal1", 1335.6, 700.0], ["TopMetal1", 1436.4, 700.0], ["TopMetal1", 1537.2, 700.0], ["TopMetal1", 1638.0, 700.0],
  ["TopMetal1", 1738.8, 700.0], ["TopMetal1", 25.2, 900.0], ["TopMetal1", 126.0, 900.0], ["TopMetal1", 226.8, 900.0],
  ["TopMetal1", 327.6, 900.0], ["TopMetal1", 428.4, 900.0], ["TopMetal1", 529.2, 900.0], ["TopMetal1", 630.0, 900.0],
  ["TopMetal1", 730.8, 900.0], ["TopMetal1", 831.6, 900.0], ["TopMetal1", 932.4, 900.0], ["TopMetal1", 1033.2, 900.0],
  ["TopMetal1", 1134.0, 900.0], ["TopMetal1", 1234.8, 900.0], ["TopMetal1", 1335.6, 900.0], ["TopMetal1", 1436.4, 900.0],
  ["TopMetal1", 1537.2, 900.0], ["TopMetal1", 1638.0, 900.0], ["TopMetal1", 1738.8, 900.0], ["TopMetal1", 25.2, 1100.0],
  ["TopMetal1", 126.0, 1100.0], ["TopMetal1", 226.8, 1100.0], ["TopMetal1", 327.6, 1100.0], ["TopMetal1", 428.4, 1100.0],
  ["TopMetal1", 529.2, 1100.0], ["TopMetal1", 630.0, 1100.0], ["TopMetal1", 730.8, 1100.0], ["TopMetal1", 831.6, 1100.0],
  ["TopMetal1", 932.4, 1100.0], ["TopMetal1", 1033.2, 1100.0], ["TopMetal1", 1134.0, 1100.0], ["TopMetal1", 1234.8, 1100.0],
  ["TopMetal1", 1335.6, 1100.0], ["TopMetal1", 1436.4, 1100.0], ["TopMetal1", 1537.2, 1100.0], ["TopMetal1", 1638.0, 1100.0],
  ["TopMetal1", 1738.8, 1100.0], ["TopMetal1", 25.2, 1300.0], ["TopMetal1", 126.0, 1300.0], ["TopMetal1", 226.8, 1300.0],
  ["TopMetal1", 327.6, 1300.0], ["TopMetal1", 428.4, 1300.0], ["TopMetal1", 529.2, 1300.0], ["TopMetal1", 630.0, 1300.0],
  ["TopMetal1", 730.8, 1300.0], ["TopMetal1", 831.6, 1300.0], ["TopMetal1", 932.4, 1300.0], ["TopMetal1", 1033.2, 1300.0],
  ["TopMetal1", 1134.0, 1300.0], ["TopMetal1", 1234.8, 1300.0], ["TopMetal1", 1335.6, 1300.0], ["TopMetal1", 1436.4, 1300.0],
  ["TopMetal1", 1537.2, 1300.0], ["TopMetal1", 1638.0, 1300.0], ["TopMetal1", 1738.8, 1300.0],
]
# <<< end of the generated feed points
