# EQUIVALENCE

# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the real folder
# behind build/ with its inputs in in/.
EQUIV_DIR = $(realpath $(BUILD))/equiv
# The newest of the routed netlist, the placed DEF and the synthesised netlist, unless EQUIV_NETLIST is given.
EQUIV_CANDIDATES = $(SIGNED_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).v $(PLACED_DEF) $(SYNTH_DIR)/$(TOP).v
EQUIV_NETLIST ?= $(shell ls -t $(wildcard $(EQUIV_CANDIDATES)) 2>/dev/null | head -1)
EQUIV_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_DIR)/lef/fakeregfile_64x64.lef
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
# The RTL instantiates the clock gate, from SEQ, and the reset bypass cell, from AO.
EQUIV_REF_LIBS = $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz $(SYNTH_MACRO_LIB)

.PHONY: equiv

equiv: synth
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in/lib
	for vt in LVT SLVT; do \
	    tag=$$(echo $$vt | tr A-Z a-z); \
	    cp $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$${vt}_SS_nldm_220123.lib $(EQUIV_DIR)/in/lib/seq_$$tag.lib; \
	    cp $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$${vt}_SS_nldm_220122.lib.gz $(EQUIV_DIR)/in/lib/invbuf_$$tag.lib.gz; \
	    for group in SIMPLE AO OA; do \
	        cp $(EQUIV_LIB_DIR)/asap7sc7p5t_$${group}_$${vt}_SS_nldm_211120.lib.gz \
	            $(EQUIV_DIR)/in/lib/$$(echo $$group | tr A-Z a-z)_$$tag.lib.gz; \
	    done; \
	done
	cp $(SYNTH_MACRO_LIB) $(EQUIV_DIR)/in/lib/
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_REF_LIBS)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(SYNTH_SOURCES) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@echo "equiv: $(EQUIV_NETLIST) against the RTL"
	case $(EQUIV_NETLIST) in \
	*.def) EQUIV_LEFS='$(EQUIV_LEFS)' EQUIV_DEF=$(EQUIV_NETLIST) EQUIV_VERILOG=$(EQUIV_DIR)/flow.v \
	           openroad -no_init -exit scripts/def_to_verilog.tcl > $(EQUIV_DIR)/def_to_verilog.log 2>&1 \
	           || { tail -20 $(EQUIV_DIR)/def_to_verilog.log; exit 1; } ;; \
	*) cp $(EQUIV_NETLIST) $(EQUIV_DIR)/flow.v ;; \
	esac
	tclsh scripts/drop_output_ports.tcl $(EQUIV_DIR)/flow.v $(EQUIV_DIR)/in/net.v $(TOP) scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cp tools/equiv.yaml $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h 'Verdict' eqcheck.out || tail -20 eqcheck.out; exit $$status
