[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, released through a reset synchronizer in each clock domain"

[[timing.port]]
name = "scan_in[11]"
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_out[11]"
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "ln_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "ad_*"
modes = ["shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "sys_*"
modes = ["shift"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift mode the reset synchronizers pass the reset pins straight through, and the resets are held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req"]
reason = "APB request into clk through u_cdc_core.u_req_sync, return to zero"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_write"]
reason = "held in pclk while the request is high, and captured in clk only once the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_core.ack", "u_regs.irq"]
reason = "acknowledge and interrupt level into pclk through u_apb.u_ack_sync and u_apb.u_irq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata", "u_regs.core_error"]
reason = "held in clk while the acknowledge is high, and taken in pclk only once the synchronized acknowledge is seen"

[[allow]]
what = "unread_input"
names = ["apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "no register has a writable bit above bit 8, so the upper write-data bits of the APB bus are not read"
