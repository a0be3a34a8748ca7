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
