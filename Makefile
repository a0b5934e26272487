# BOURREE-FRER BUILD

BUILD ?= build
NPROC ?= 8

.PHONY: all
all: sim

include $(wildcard tools/*.mk)
include $(wildcard flow/*.mk)
include $(wildcard tb/*.mk)
