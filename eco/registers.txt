# Registers of release 1.1 whose next state differs from 1.0, or that are new
u_regs.bus_rdata[3]        # STATUS.FAILED and CTRL.FAIL_IRQ_EN read back
u_regs.bus_rdata[4]        # STATUS.LATE, CTRL bit 4 and ID.REV read back
u_regs.irq                 # the failure interrupt joins the overrun's
u_regs.fail_irq_enable     # new, CTRL bit 4
u_regs.failed              # new, STATUS bit 3
u_regs.failed_late         # new, STATUS bit 4
