# registers whose next-state function the change alters, as patterns on the synthesized names
# the new lock lost flags
^u_cfg_regs\.lock_lost\[
# read data and response, which now decode 0x00C
^u_cfg_regs\.u_axi_lite_slave\.rdata\[
^u_cfg_regs\.u_axi_lite_slave\.rresp\[
# write response and strobe, whose decode error no longer covers 0x00C
^u_cfg_regs\.u_axi_lite_slave\.bresp\[
^u_cfg_regs\.u_axi_lite_slave\.write_strobe\$
