# $(call metrics_script,SCRIPT,LOG,VARIABLES)
# Runs a router script as pnr_script does, and shows the script's own lines
# whether it passes or fails. VARIABLES go to the script's environment.
define metrics_script
$(3) $(PNR_EXE) -exit $(1) > $(2) 2>&1; status=$$?; \
  grep -v -e '^read ' -e '^wrote ' -e '^generated-by' -e '^\[INFO' -e '^\[WARNING STA-3793' $(2); test $$status -eq 0
endef

# $(call metrics_case,SCRIPT,LOG,VARIABLES)
# Runs a router script on a bad input, and passes only if it exits 1.
define metrics_case
$(3) $(PNR_EXE) -exit $(1) > $(2) 2>&1; test $$? -eq 1 || (tail -20 $(2); false)
endef
