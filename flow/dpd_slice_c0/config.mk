include $(dir $(lastword $(MAKEFILE_LIST)))../dpd_slice_b0/config.mk
