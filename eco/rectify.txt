# where each register whose next state the change alters is mended: the
# register, the gate pin whose net is replaced, and the new value as an
# expression over nets of the release 1.1 netlist, q(REGISTER) and
# qn(REGISTER) of the new registers

# read data: the new bits of IRQ_STATUS and IRQ_ENABLE join the read
# multiplexer behind the top select (_04339_) and the decodes of addresses 3
# and 4 (_04344_ and _04349_ low, never both); each joins an input that can
# only raise the bit, so the old path keeps its driver
u_bridge.core_rdata[13] _15073_/C = _04961_ | (_04339_ & ((~_04344_ & q(u_regs.irq_status[13])) ^ (~_04349_ & q(u_regs.irq_enable[13]))))
u_bridge.core_rdata[14] _15094_/C = _04982_ | (_04339_ & ((~_04344_ & q(u_regs.irq_status[14])) ^ (~_04349_ & q(u_regs.irq_enable[14]))))
u_bridge.core_rdata[15] _15103_/C = _04991_ | (_04339_ & ((~_04344_ & q(u_regs.irq_status[15])) ^ (~_04349_ & q(u_regs.irq_enable[15]))))

# bit 12's data gate ANDs the top's read path with the channels' cfg_rdata[12],
# whose budget leaves no room for another gate, so the new bit joins the gate's
# other term: both of that term's inputs take it, and the term becomes the old
# one OR the new bit
u_bridge.core_rdata[12] _15057_/B1 = net45101 | (_04339_ & ((~_04344_ & q(u_regs.irq_status[12])) ^ (~_04349_ & q(u_regs.irq_enable[12]))))
u_bridge.core_rdata[12] _15057_/B2 = net45815 | (_04339_ & ((~_04344_ & q(u_regs.irq_status[12])) ^ (~_04349_ & q(u_regs.irq_enable[12]))))

# CONFIG.REVISION reads 1: CONFIG's select (_04351_) behind the top select
u_bridge.core_rdata[8] _14958_/A = net45829 | (_04339_ & _04351_)

# the interrupt level takes the new bits
u_regs.irq_level _23022_/B = _13103_ & ~((q(u_regs.irq_status[12]) & q(u_regs.irq_enable[12])) | (q(u_regs.irq_status[13]) & q(u_regs.irq_enable[13])) | (q(u_regs.irq_status[14]) & q(u_regs.irq_enable[14])) | (q(u_regs.irq_status[15]) & q(u_regs.irq_enable[15])))
