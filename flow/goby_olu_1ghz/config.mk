# The released top's settings, with the grade's below them.
include $(dir $(lastword $(MAKEFILE_LIST)))../goby_olu/config.mk
