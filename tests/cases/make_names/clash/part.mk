# Included by the clash case.
pair_mode = $(firstword $(subst -, ,$(1)))
define report
echo $(1)
endef
