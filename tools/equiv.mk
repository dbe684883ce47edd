# Equivalence of the synthesized and placed netlists with the RTL (eqcheck)

EQUIV_BUILD ?= build/equiv
EQUIV_REFERENCE := $(EQUIV_BUILD)/reference/$(DESIGN).v
EQUIV_PLACED := $(EQUIV_BUILD)/netlists/5_place.v
EQUIV_STAGES := $(BUILD_DIR)/1_synth_stages
EQUIV_BUDGET ?= 540

# The scan outputs are tied to 0 in the RTL and driven by the chains in the
# layout, so they are left out of both sides.
EQUIV_REMOVED_PORTS := scan_out

.PHONY: equiv equiv-synth equiv-place equiv-final equiv-fails equiv-synth-fails equiv-place-fails

# Reference
$(EQUIV_REFERENCE): $(DESIGN_JSON) $(RTL_FILES) $(SLOW_LIBS)
	@mkdir -p $(@D)
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
		--findings $@.findings -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 || { rm -f $@; tail -20 $(@D)/ref.log; exit 1; }

# Placed netlist
$(EQUIV_PLACED): $(BUILD_DIR)/5_place.odb flow/lib/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_FILE=$@ $(PNR_RUN) flow/lib/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
		|| { rm -f $@; tail -20 $(@D)/write_netlist.log; exit 1; }

# Job folder: $(1) job, $(2) netlist
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so every input is copied one level below the job folder. The stages
# are hard links to those of the last synthesis.
define equiv_job
	@test -s $(EQUIV_STAGES)/hints.lec || { echo '$(EQUIV_STAGES)/hints.lec is missing, synthesis must be run again'; exit 1; }
	rm -rf $(EQUIV_BUILD)/$(1)
	mkdir -p $(EQUIV_BUILD)/$(1)/inputs
	cp $(EQUIV_REFERENCE) $(EQUIV_BUILD)/$(1)/inputs/reference.v
	cp $(EQUIV_REFERENCE).boxes $(EQUIV_BUILD)/$(1)/inputs/reference.v.boxes
	cp -al $(EQUIV_STAGES) $(EQUIV_BUILD)/$(1)/inputs/stages
	python3 tools/remove_ports.py $(2) $(EQUIV_BUILD)/$(1)/inputs/netlist.v $(DESIGN) $(EQUIV_REMOVED_PORTS)
	liberty=$$(readlink -f $(SLOW_LIBS) | sed "s/.*/'&'/" | paste -sd, - | sed 's/,/, /g'); \
	sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBERTY@|$$liberty|" -e 's|@THREADS@|$(NUM_THREADS)|' \
		-e 's|@BUDGET@|$(EQUIV_BUDGET)|' tools/equiv_job.yaml.in > $(EQUIV_BUILD)/$(1)/job.yaml
endef

# Check of a job folder: $(1) job, $(2) the exit status that a test on a
# broken netlist expects. Without $(2) the recipe ends with the status of
# eqcheck, where only 0 passes (2 is no answer).
define equiv_check
	@work=$$(readlink -f $(EQUIV_BUILD))/$(1); cd $$work || exit 1; start=$$(date +%s); \
	eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -E 'Found difference|suspect|Verdict' eqcheck.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //'; \
	echo "$(1): eqcheck exit $$status after $$(( $$(date +%s) - start )) s, log in $$work"; \
	$(if $(2),test $$status -eq $(2) || { echo '$(1): exit $(2) was expected'; exit 1; },exit $$status)
endef

# One AND gate of a netlist copy made an OR: $(1) job
define equiv_break
	awk '!done && /^ *AND2x2_ASAP7_75t_[A-Z]+ / { sub(/AND2x2/, "OR2x2"); done = 1 } { print }' \
		$(EQUIV_BUILD)/$(1)/inputs/netlist.v > $(EQUIV_BUILD)/$(1)/inputs/broken.v
	@if cmp -s $(EQUIV_BUILD)/$(1)/inputs/netlist.v $(EQUIV_BUILD)/$(1)/inputs/broken.v; then echo 'no AND2x2 gate was changed'; exit 1; fi
	mv $(EQUIV_BUILD)/$(1)/inputs/broken.v $(EQUIV_BUILD)/$(1)/inputs/netlist.v
endef

equiv: equiv-synth equiv-place

equiv-synth: $(BUILD_DIR)/1_synth.v $(EQUIV_REFERENCE)
	$(call equiv_job,synth,$<)
	$(call equiv_check,synth)

equiv-place: $(EQUIV_PLACED) $(EQUIV_REFERENCE) $(BUILD_DIR)/1_synth.v
	$(call equiv_job,place,$<)
	$(call equiv_check,place)

# Final netlist of the routed design, written by the finish stage
equiv-final: $(BUILD_DIR)/9_final.gds $(EQUIV_REFERENCE) $(BUILD_DIR)/1_synth.v
	$(call equiv_job,final,$(BUILD_DIR)/9_final.v)
	$(call equiv_check,final)

# Each check must find the broken gate and answer exit 1
equiv-fails: equiv-synth-fails equiv-place-fails

equiv-synth-fails: $(BUILD_DIR)/1_synth.v $(EQUIV_REFERENCE)
	$(call equiv_job,synth_broken,$<)
	$(call equiv_break,synth_broken)
	$(call equiv_check,synth_broken,1)

equiv-place-fails: $(EQUIV_PLACED) $(EQUIV_REFERENCE) $(BUILD_DIR)/1_synth.v
	$(call equiv_job,place_broken,$<)
	$(call equiv_break,place_broken)
	$(call equiv_check,place_broken,1)
