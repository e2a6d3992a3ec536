EQUIV_THREADS ?= 2
EQUIV_WALL ?= 1200

EQUIV_LIBRARIES = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(EQUIV_LIBRARIES)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

equiv_comma := ,
equiv_space := $(subst ,, )
equiv_join = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1)))
equiv_quote = $(call equiv_join,$(patsubst %,'%',$(1)))

# $(call equiv_synthesize,TOP,SDC,FOLDER,FILES,BLOCKS)
# Synthesis as in tools.mk, with the inner stages kept in FOLDER/synth/stages.
define equiv_synthesize
mkdir -p $(3)/synth
FLOW_HOME=$(FLOW_HOME) $(SYNTH_EXE) tools/synth.tcl top $(1) sdc $(2) netlist $(3)/synth/$(1).v reports $(3)/synth \
  threads $(EQUIV_THREADS) stages $(3)/synth/stages files "$(4)" blocks "$(5)" > $(3)/synth/synth.log 2>&1 \
  || (tail -20 $(3)/synth/synth.log; false)
endef

# $(call equiv_reference,TOP,FOLDER,FILES,MEMORIES,BOXES,OUTPUTS)
# OUTPUTS are ports that the reference leaves out.
define equiv_reference
mkdir -p $(2)/ref
$(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBERTY) $(patsubst %,$(EQUIV_LIBRARIES)/%.lib,$(4))) \
  $(addprefix --blackbox ,$(5)) $(addprefix --remove-port ,$(6)) --threads $(EQUIV_THREADS) \
  -o $(2)/ref/ref.v --findings $(2)/ref/findings.txt $(3) > $(2)/ref/ref.log 2>&1 || (tail -20 $(2)/ref/ref.log; false)
endef

# $(call equiv_netlist,TOP,NETLIST,COPY,OUTPUTS)
define equiv_netlist
mkdir -p $(dir $(3))
python3 tools/drop_ports.py $(2) $(3) --top $(1) $(addprefix --port ,$(4))
endef

# $(call equiv_boxed_stages,FOLDER)
# The stages name the hardened blocks but do not define them, and the check
# drops a ladder with a stage that it can't read. So each stage is copied to
# FOLDER/synth/boxed with the reference's box stubs after it.
define equiv_boxed_stages
rm -rf $(1)/synth/boxed
mkdir -p $(1)/synth/boxed
for stage in $(1)/synth/stages/*; do \
  case $$stage in \
    *.v) { cat $$stage; sed '1{/generated-by/d}' $(1)/ref/ref.v.boxes; } > $(1)/synth/boxed/$${stage##*/} ;; \
    *) cp $$stage $(1)/synth/boxed/ ;; \
  esac; \
done
endef

# $(call netlist_from_database,DATABASE,NETLIST)
define netlist_from_database
mkdir -p $(dir $(2))
$(call pnr_script,tools/write_netlist.tcl,$(basename $(2)).log,DATABASE=$(1) NETLIST=$(2))
endef

# $(call equiv_job,FOLDER,NAME,TOP,NETLIST,MEMORIES,CLOCKS,LOW,HINTS,X)
# NETLIST and HINTS are given from FOLDER, and LOW names the inputs held at
# 0. HINTS defaults to the stages of synthesis, and X, how the reference's x
# is read, to free. With several clocks the control rule is off, so
# crossings are left to their own check.
define equiv_job
sed -e "s|@netlist@|$(4)|" -e "s|@top@|$(3)|g" -e "s|@name@|$(2)|" \
  -e "s|@liberty@|$(call equiv_quote,$(EQUIV_LIBERTY) $(patsubst %,$(EQUIV_LIBRARIES)/%.lib,$(5)))|" \
  -e "s|@clocks@|$(call equiv_quote,$(6))|" -e "s|@control_rule@|$(if $(word 2,$(6)),off,on)|" \
  -e "s|@constants@|$(subst ~, ,$(call equiv_join,$(addsuffix :~0,$(7))))|" \
  -e "s|@hints@|$(or $(8),synth/stages)|" -e "s|@golden_x@|$(or $(9),free)|" \
  -e "s|@threads@|$(EQUIV_THREADS)|" -e "s|@wall@|$(EQUIV_WALL)|" tools/equiv_job.yaml > $(1)/$(2).yaml
endef

# $(call equiv_paired_job,FOLDER,NAME,TOP,GOLDEN,NETLIST,MEMORIES,CLOCKS,LOW)
# A proof of NETLIST against the synthesized GOLDEN, register by register
# with equal names, from the first clock edge. GOLDEN and NETLIST are given
# from FOLDER, and LOW names the inputs held at 0.
define equiv_paired_job
sed -e "s|@golden@|$(4)|" -e "s|@netlist@|$(5)|" -e "s|@top@|$(3)|g" -e "s|@name@|$(2)|" \
  -e "s|@liberty@|$(call equiv_quote,$(EQUIV_LIBERTY) $(patsubst %,$(EQUIV_LIBRARIES)/%.lib,$(6)))|" \
  -e "s|@clocks@|$(call equiv_quote,$(7))|" -e "s|@control_rule@|$(if $(word 2,$(7)),off,on)|" \
  -e "s|@constants@|$(subst ~, ,$(call equiv_join,$(addsuffix :~0,$(8))))|" \
  -e "s|@threads@|$(EQUIV_THREADS)|" -e "s|@wall@|$(EQUIV_WALL)|" tools/equiv_paired_job.yaml > $(1)/$(2).yaml
endef

# $(call equiv_run,FOLDER,NAME,STATUS)
# The check refuses paths through a symbolic link, so it runs in the
# resolved folder. STATUS is the exit code that counts as the expected
# result: 0 for a proof, 1 for a difference. Exit 2 is no answer.
define equiv_run
start=$$(date +%s); (cd -P $(1) && exec $(EQUIV_EXE) --config $(2).yaml > $(2).log 2>&1); status=$$?; \
  grep -h "Verdict" $(1)/$(2).log | sed 's/^.*Verdict/Verdict/'; \
  echo "$(2): exit $$status after $$(($$(date +%s) - start)) s"; test $$status -eq $(3)
endef
