# LAYOUT SCRIPTS
# $(call run_layout_script,SCRIPT,LOG): an OpenROAD script of our own, one thread
define run_layout_script
timeout $(VERIFY_TIMEOUT) $(PLACE_AND_ROUTE) -exit -no_init -threads 1 $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# SIMULATION
# Four-state runs from X. A netlist runs on the kit's cell models with their
# paths and timing checks off, since it runs without delays.
SIMULATION_THREADS ?= 2
simulation_include = +incdir+$(1)
SIMULATION_NETLIST_OPTIONS = -nospecify

# $(call simulate,FILE_LIST,TOP,LOG,OPTIONS): exits non-zero on $fatal, $error or the time limit
define simulate
timeout $(VERIFY_TIMEOUT) $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 --threads $(SIMULATION_THREADS) $(4) > $(3) 2>&1
endef

# EQUIVALENCE
# The reference is the RTL written as word-level cells by the synthesis tool,
# with the outputs that the netlist copy lacks removed from it.
EQUIVALENCE_TEMPLATE = tools/equivalence.yaml
EQUIVALENCE_BUDGET_S ?= 1800
EQUIVALENCE_THREADS ?= 4

# $(call equivalence_reference,TOP,FILE,RTL_FILES,LIBERTY,REMOVED_OUTPUTS)
define equivalence_reference
$(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(4)) $(addprefix --remove-port ,$(5)) \
	--findings $(2).findings -o $(2) $(3) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# $(call equivalence_check,FOLDER,TOP,LIBERTY,CLOCKS,CONSTANTS)
# FOLDER/in holds reference.v, reference.v.boxes, netlist.v and the synthesis
# stages as hints. CONSTANTS are words such as scan_en=0. The checker refuses a
# path through a symbolic link and inputs in its working folder, so it runs in
# the real folder with its inputs one below. Only exit 0 is a pass: a real
# difference can also end as 2, no answer.
define equivalence_check
sed -e "s|@TOP@|$(2)|g" -e "s|@LIBERTY@|$(call yaml_list,$(3))|" -e "s|@CLOCKS@|$(call yaml_list,$(4))|" \
	-e "s|@CONSTANTS@|$(subst @, ,$(subst $(space),$(comma)$(space),$(strip $(subst =,:@,$(5)))))|" \
	-e "s|@BUDGET@|$(EQUIVALENCE_BUDGET_S)|" -e "s|@THREADS@|$(EQUIVALENCE_THREADS)|" \
	$(EQUIVALENCE_TEMPLATE) > $(1)/job.yaml
cd $$(realpath $(1)) && start=$$(date +%s) && \
	( timeout $$(( $(EQUIVALENCE_BUDGET_S) + 300 )) $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	echo $$(( $$(date +%s) - start )) > seconds.txt; exit $$status )
endef

comma := ,
space := $(subst ,, )
yaml_list = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))

# $(call equivalence_verdict,FOLDER): the checker's own verdict line
equivalence_verdict = grep -h 'Verdict:' $(1)/run.log | sed 's/.*Verdict: //'
