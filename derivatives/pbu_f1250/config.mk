# 1.25 GHz speed grade layout settings: the base's, with its outline, pins and settings unchanged

# Common settings
# The base's settings take the scripts' folder from the repository's root, which lies two folders above this file.
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(FLOW_ROOT)/flow/config.mk
