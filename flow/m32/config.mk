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
