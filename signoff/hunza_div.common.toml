# Modes, crossings and netlist structure

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan chains are stitched by location after global placement, while the RTL leaves scan_in unread and scan_out tied low."

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "cap_adc"
sdc = ["constraints/cap_adc.sdc"]

[[mode]]
name = "cap_dsp"
sdc = ["constraints/cap_dsp.sdc"]

[[mode]]
name = "cap_hclk"
sdc = ["constraints/cap_hclk.sdc"]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["front_writing", "u_aligner.rd_common_gray", "u_eb*.wr_ptr_gray", "u_cfg_rx_adc.ack_toggle", "u_cfg_rx_dsp.ack_toggle", "u_cfg_rx_adc.reload_toggle", "u_cfg_rx_dsp.reload_toggle", "u_cfg_tx_adc.busy", "u_cfg_tx_adc.req_toggle", "u_cfg_tx_dsp.busy", "u_cfg_tx_dsp.req_toggle", "u_clk_adc.clk_running", "u_clk_dsp.clk_running", "u_status_rx_adc.ack_toggle", "u_status_rx_dsp.ack_toggle", "u_status_rx_adc.reload_toggle", "u_status_rx_dsp.reload_toggle", "u_status_tx_adc.req_toggle", "u_status_tx_dsp.req_toggle", "u_upd_rx.ack_toggle", "u_upd_tx.req_toggle"]
reason = "Gray-coded buffer pointers, the request, acknowledge and reload toggles of the held-bank crossings, and level flags, each into a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_tx_adc.bank", "u_cfg_tx_dsp.bank", "u_status_tx_adc.bank", "u_status_tx_dsp.bank", "u_upd_tx.bank"]
reason = "held banks: the receiver loads a bank only on a synchronized request toggle, the sender changes it only after the acknowledge has come back, and neither side's reset alone clears a bank or a toggle"

[[crossing]]
scheme = "reset"
from = ["adc_rst_n", "dsp_rst_n", "hresetn", "adc_restart"]
modes = ["func"]
reason = "domain resets and the front restart reach only reset synchronizers, which release each domain, each buffer end and each end of a crossing's link reset on its own clock"

[[crossing]]
scheme = "other"
from = ["adc_rst_n", "dsp_rst_n", "hresetn"]
modes = ["shift", "cap_adc", "cap_dsp", "cap_hclk"]
reason = "in test mode the reset synchronizers are bypassed so that the tester drives each reset straight from its pin, and the pins are held inactive through shift and capture"

[[crossing]]
scheme = "static"
from = ["u_clk_adc.g_gate.occ_gate_en", "u_clk_dsp.g_gate.occ_gate_en"]
modes = ["shift", "cap_adc", "cap_dsp", "cap_hclk"]
reason = "an OCC holds its gate enable at 1 in shift and while another domain is captured, so the gate's latch, clocked by test_clk there, sees a constant"

# Netlist structure
[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "the AHB slave never signals an error, so hresp is tied to OKAY"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "htrans[1] alone tells a NONSEQ or SEQ transfer from IDLE or BUSY, and no register has a writable bit above bit 23"

[[allow]]
what = "unread_input"
names = ["mrc_in1_first", "mrc_in2_first", "mrc_in3_first"]
reason = "the combined carrier takes its first flag from branch 0; the other branches carry the same flag for the sender's convenience"
