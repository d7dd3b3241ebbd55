# image pipeline, full size

export DESIGN_NAME = imgpipe
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export CORE_PS ?= 975
export PIXEL_PS ?= 1015
export BUS_PS ?= 750
export SETUP_SLACK_MARGIN = 65

export DIE_AREA = 0 0 76.68 274.32
export CORE_AREA = 2.16 2.16 74.52 272.16
