# Included by the shared case.
DESIGN ?= part
part_mode = $(firstword $(subst -, ,$(1)))
