include $(dir $(lastword $(MAKEFILE_LIST)))../dpd_tile_b0/config.mk
