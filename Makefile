# tool-specific rules live in tools/, flow steps in flow/
BUILD ?= build
E ?= 8
LEVEL ?= acl_slice

.PHONY: all
all: bench

-include tools/*.mk
-include flow/*.mk
