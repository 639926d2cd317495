# Case for the make-name check: the included file only defaults DESIGN,
# and each file names its own functions.
DESIGN := top
include part.mk
top_mode = $(word 1,$(subst _, ,$(1)))
all: ; @echo $(DESIGN) $(call top_mode,func_SS) $(call part_mode,func-SS)
