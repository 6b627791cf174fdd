# Registers of revision 1.0 whose next-state function revision 1.1 changes.
# The read multiplexer gains address 0x0A (bits 0 to 8) and ID becomes
# 0x4A434502 (bits 0 and 1). Every other register keeps its function, which
# the equivalence check of the final netlist against the patched RTL proves.
u_registers.core_rdata[0]$_SDFFE_PP0P_
u_registers.core_rdata[1]$_SDFFE_PP0P_
u_registers.core_rdata[2]$_SDFFE_PP0P_
u_registers.core_rdata[3]$_SDFFE_PP0P_
u_registers.core_rdata[4]$_SDFFE_PP0P_
u_registers.core_rdata[5]$_SDFFE_PP0P_
u_registers.core_rdata[6]$_SDFFE_PP0P_
u_registers.core_rdata[7]$_SDFFE_PP0P_
u_registers.core_rdata[8]$_SDFFE_PP0P_
