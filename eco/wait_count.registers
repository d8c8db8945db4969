# Registers whose next state the change alters (doc/eco.rst); new registers
# are found by name
u_ahb.state[*]
u_ahb.kind[*]
u_ahb.ahb_hreadyout
u_ahb.ahb_hresp
u_ahb.ahb_hrdata[*]
u_cross.reply_status_held[*]
