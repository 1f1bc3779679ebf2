# The released partition's settings, with the grade's below them.
include $(dir $(lastword $(MAKEFILE_LIST)))../olu_bank/config.mk
