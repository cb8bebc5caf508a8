# 1.25 GHz speed grade layout settings: only what differs from the base's, whose settings come first

# Common settings
# The base's settings take the scripts' folder from the repository's root, which lies two folders above this file.
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(FLOW_ROOT)/flow/config.mk
