# Prints the values of the make variables in NAMES, as a settings file given ahead of this one
# with -f sets them:
#   make -s -f flow/pte_top/grade_1200.mk -f flow/settings.mk show NAMES='A B'
show:
	@echo $(foreach name,$(NAMES),$($(name)))
