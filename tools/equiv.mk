# EQUIVALENCE
EQUIV_EXE ?= eqcheck
EQUIV_BUDGET_S ?= 1200
comma := ,

# equivalence folder,top,sources,libraries,clocks,constants,removed ports,stages,black boxes
# The candidate must already stand in FOLDER/net.v. The checker refuses inputs in its own working
# folder and paths through symbolic links, so every input is copied one folder below it.
define equivalence
	rm -rf $(1)/in $(1)/out
	mkdir -p $(1)/in $(1)/out
	cp $(1)/net.v $(1)/in/net.v
	$(SYNTH_EXE) ref --top $(2) $(addprefix --lib ,$(4)) $(addprefix --remove-port ,$(7)) \
		$(addprefix --blackbox ,$(9)) --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) \
		> $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1)
	$(if $(8),cp -r $(8) $(1)/in/stages)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(realpath $(4)),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings; \
	  then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(5))]"; \
	  $(if $(word 2,$(5)),echo "control_rule: off";) \
	  $(if $(6),echo "constants: {$(subst =,: ,$(subst $(eval) ,$(comma) ,$(6)))}";) \
	  $(if $(8),echo "hints: ['in/stages']";) \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: out/report.json"; \
	  echo "log_file: out/eqcheck.log"; \
	} > $(1)/job.yaml
	cd $(1) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
		grep -E 'Verdict|diagnosis' run.log | cut -c1-400; \
		echo "equivalence of $(2): exit $$status"; exit $$status
endef
