# where each register whose next state the change alters is mended: the
# register, the gate pin whose net is replaced, and either the new value as an
# expression over nets of the release 1.1 netlist, q(REGISTER) and
# qn(REGISTER) of the new registers, or a spare gate with its pins and the
# side functions or side gates indented below it

# read data: the new bits of IRQ_STATUS and IRQ_ENABLE join the read
# multiplexer behind the top select (_04339_) and the decodes of addresses 3
# and 4 (_04344_ and _04349_ low, never both); each joins an input that can
# only raise the bit, where its net comes in from the east channel and a spare
# cluster stands beside it, so the old path keeps its strong driver
u_bridge.core_rdata[13] _15073_/C AO22x1 A1=_04961_ A2=1 B1=_04339_ B2=bit
    bit = XOR2x1(A=status, B=enable)
    status = NOR2x1(A=_04344_, B=qn(u_regs.irq_status[13]))
    enable = NOR2x1(A=_04349_, B=qn(u_regs.irq_enable[13]))
u_bridge.core_rdata[15] _15103_/C AO22x1 A1=_04991_ A2=1 B1=_04339_ B2=bit
    bit = XOR2x1(A=status, B=enable)
    status = NOR2x1(A=_04344_, B=qn(u_regs.irq_status[15]))
    enable = NOR2x1(A=_04349_, B=qn(u_regs.irq_enable[15]))
u_bridge.core_rdata[14] _15094_/C AO22x1 A1=_04982_ A2=1 B1=_04339_ B2=bit
    bit = XOR2x1(A=status, B=enable)
    status = NOR2x1(A=_04344_, B=qn(u_regs.irq_status[14]))
    enable = NOR2x1(A=_04349_, B=qn(u_regs.irq_enable[14]))

# bit 12 is held low through an inverter ahead of the data gate
u_bridge.core_rdata[12] _15056_/A OA22x2 A1=_04944_ A2=0 B1=hidden B2=0
    hidden = NAND2x1(A=_04339_, B=bit)
    bit = XOR2x1(A=status, B=enable)
    status = NOR2x1(A=_04344_, B=qn(u_regs.irq_status[12]))
    enable = NOR2x1(A=_04349_, B=qn(u_regs.irq_enable[12]))

# CONFIG.REVISION reads 1: CONFIG's select (_04351_) behind the top select
u_bridge.core_rdata[8] _14958_/A AO22x1 A1=net45829 A2=1 B1=_04339_ B2=_04351_

# the interrupt level takes the new bits
u_regs.irq_level _23022_/B = _13103_ & ~((q(u_regs.irq_status[12]) & q(u_regs.irq_enable[12])) | (q(u_regs.irq_status[13]) & q(u_regs.irq_enable[13])) | (q(u_regs.irq_status[14]) & q(u_regs.irq_enable[14])) | (q(u_regs.irq_status[15]) & q(u_regs.irq_enable[15])))
