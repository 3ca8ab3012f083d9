# The sign-off settings of the release: macros, modes, inserted
# scan, allowed latches, crossings and port budgets. Each configuration includes this file and
# names its own design, database and files.
include = "signoff/faenza_ocr.limits.toml"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain's tree to another"

# clock-domain crossings, functional mode
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.u_wr_ptr.gray"]
stages = 4
reason = "Gray write pointer into the core; four stages so that a lane reset's flag arrives before its pointer jump"

[[crossing]]
scheme = "synchroniser"
from = ["u_deskew_reader.g_pointer[*].u_rd_ptr.gray", "u_lane_rx*.report_req", "u_deskew_reader.g_monitor[*].u_monitor.report_ack", "u_deskew_reader.run_req", "u_apb_regs.cfg_req", "u_core_regs.cfg_ack", "u_core_regs.stat_req", "u_apb_regs.stat_ack", "u_apb_regs.win_req", "u_core_regs.win_ack", "u_core_regs.core_alive"]
reason = "Gray read pointers into the lanes; toggle requests and acknowledges of the lane reports; run requests; four-phase requests and acknowledges of the register crossings; the core's alive flag"

[[crossing]]
scheme = "qualified"
from = ["u_deskew_reader.start_frame"]
to = ["u_lane_rx*.start_q"]
reason = "start frame, held stable while the run request is high and taken on its synchronized rise"

[[crossing]]
scheme = "qualified"
from = ["u_lane_rx*.report_data"]
to = ["u_deskew_reader.g_monitor[*].u_monitor.report_q"]
reason = "lane report, held until acknowledged and taken when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_payload"]
to = ["u_core_regs.cfg"]
reason = "configuration payload, held while the four-phase request is high"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.win_payload"]
to = ["u_core_regs.win_cmd"]
reason = "track window request, held while the four-phase request is high"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.win_rdata"]
to = ["u_apb_regs.track_word0", "u_apb_regs.track_word1"]
reason = "track window read data, held while the acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.stat_payload"]
to = ["u_apb_regs.snapshot", "u_apb_regs.counter_change"]
reason = "status snapshot, held while the four-phase request is high"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta_q", "u_core_reset_sync.sync_q"]
modes = ["func"]
reason = "core reset, released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_preset_sync.meta_q", "u_preset_sync.sync_q"]
modes = ["func"]
reason = "APB reset, released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n*"]
to = ["u_lane_reset_sync*.meta_q", "u_lane_reset_sync*.sync_q", "u_deskew_reader.g_monitor[*].u_monitor.u_reset_flag_sync.stage_q"]
modes = ["func"]
reason = "lane resets, released through their synchronizers and seen by the core only through a two-flop synchronizer, as data"

# port budgets that the locked limits leave to the implementation
# scan shift: the tester drives and strobes every port on scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
