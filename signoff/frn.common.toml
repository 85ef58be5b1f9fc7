# Sign-off settings that every level of frn shares: modes, macros, scan, allowances, crossings

# modes
[[mode]]
name = "func"
sdc = ["constraints/frn_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frn_shift.sdc"]

# SRAMs of the kit
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# scan
[[inserted]]
hold = { test_se = 0 }
ports = ["test_so*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL drives test_so low until then"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

# APB map
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "every register of the APB map is 16 bits wide or less, and the specification reads bits 31 to 16 as 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers sit at word addresses, so the byte offset within a word selects nothing"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[4]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field lies at bit 4 or above bit 7 (CTRL[4] is reserved, CMD has bits 1 and 0)"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "apb_presetn"]
to = ["u_core_reset_seen.stage1", "u_apb_running_sync.stage1"]
modes = ["func"]
reason = "each reset as a level in the other domain, which holds off the registers that read that domain's handshake half before its link reset clears it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset asserted asynchronously in its own domain and released through frn_reset_sync there; it reaches the other domain's link reset only through that domain's synchronized copy"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "test_mode drives every register's reset straight from the ports for scan"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_control_cdc.request", "u_regs.u_control_cdc.acknowledge",
        "u_regs.u_status_cdc.request", "u_regs.u_status_cdc.acknowledge"]
reason = "request and acknowledge toggles of the control and status handshakes, each into a frn_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_control_cdc.held_data", "u_regs.u_status_cdc.held_data"]
reason = "held words, captured behind a clock gate enabled by the synchronized request"
