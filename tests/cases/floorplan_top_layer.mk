# ------------------------------------------------------------------------------
# floorplan_top_layer.mk  Flow settings with signals on TopMetal1
# ------------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

export MAX_ROUTING_LAYER = TopMetal1
