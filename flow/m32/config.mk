# Soapberry-TC M32 flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# Results
# The flow files its results under the nickname, so the two designs never
# share a results folder even when they share a work folder.
export DESIGN_NICKNAME = soapberry_tc_m32

# Outline
# 242.46 um is the first multiple of 0.54 um above the planned 242 um, so the
# core is no smaller than planned.
export DIE_SIDE = 242.46
