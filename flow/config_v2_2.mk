include $(dir $(lastword $(MAKEFILE_LIST)))config_v2_1.mk
