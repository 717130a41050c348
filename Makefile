# Lautaret-ZLS build

.PHONY: all
all:

include $(wildcard mk/*.mk)
