# Soapberry-TC M32 flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# Results
# The flow files its results under the nickname, so the two designs never
# share a results folder even when they share a work folder.
export DESIGN_NICKNAME = soapberry_tc_m32

# Outline
# The side gives 50% starting utilization over the L to the netlist frozen
# with the derivative's RTL (run m32-outline-1).
export DIE_SIDE = 243.54

# Clock tree
# The step tag registers sit beside the unpack stage in the west, about
# 170 um (Manhattan) from the C registers in the south strip that share their
# clock gate. A copy of the gate beside them spares the tree a level below
# the gate (run m32-tree-1).
export CLOCK_GATE_COPIES = u_acc_banks.u_c_gate.u_icg:u_acc_banks.step_tag_q*

# The tree is built of buffers alone. A delay cell that it had put ahead of
# the clock buffers of two B operand banks clocked them 15 ps after their
# input registers, the latest sinks of the tree.
export CTS_BUF_LIST = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R \
    BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R \
    BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
