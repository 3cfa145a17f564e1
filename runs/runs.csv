run,date,commit,stage reached,WNS,TNS,hold,overflow,DRC count,area,cells,note
002,2026-12-20,ff8978e,2_4_pdn,,,,,,,,PDN-0179 with Metal5 straps over the rails; Metal5 moved to the memory grid and a TopMetal1 pair centred on the lane channel
003,2026-12-20,ff8978e,3_place,0.086,0.000,,,,1219409,76610,RSZ-2008 on core_rst_sync_n in timing-driven placement; reset nets held during global placement
004,2026-12-20,ff8978e,3_place,-0.528,-21.833,,,,1214469,75965,second four-lane placement; supply pins connected; registers pinned at the memories; reset recovery after legalization led to a second repair round
005,2026-12-20,c4c8fd9 with uncommitted RTL,3_place,0.004,0.000,-0.245,,,999088,61478,three lanes; flow check and floorplan check pass; early sign-off PARTIAL with no miss; hold not repaired (ideal clocks)
006,2026-12-20,c4c8fd9 with uncommitted RTL,3_place,,,,,,,,floorplan check fails on a copy with u_lane0 flipped to MX (3 items)
