# Case for the make-name check: the included file defines pair_mode too,
# splitting on another character, as the flow's make files once did.
include part.mk
pair_mode = $(word 1,$(subst _, ,$(1)))
all: ; @echo $(call pair_mode,func_SS)
