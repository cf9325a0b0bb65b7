# Team tools

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
LEC := eqcheck

# Every run takes the same 8 threads, so that it repeats exactly.
THREADS := 8

# Folded into every stage's stamp, so that a new tool redoes the stages
TOOL_VERSIONS := $(shell $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(LEC) --version)

# Synthesis: $(call synthesize,TOP,SDC,FOLDER,SOURCES)
define synthesize
$(SYNTH) tools/synth.tcl -top $(1) -netlist $(3)/$(1).v -stages $(3)/stages -reports $(3)/reports \
  -sdc $(2) -threads $(THREADS) $(4) 2>&1 | tee $(3)/synth.log
endef

# One layout stage: $(call place_and_route,SCRIPT,LOG)
define place_and_route
$(PNR) -exit -no_splash -threads $(THREADS) $(1) 2>&1 | tee $(2)
endef

# Simulation: $(call simulate,FILE_LIST,TOP,SEED,LOG)
define simulate
$(SIM) sim -f $(1) --top $(2) --seed $(3) 2>&1 | tee $(4)
endef

# Equivalence of a layout netlist with the RTL:
# $(call prove_equivalent,TOP,NETLIST,STAGES,FOLDER,CLOCKS,SOURCES)
define prove_equivalent
tools/prove_equivalent.sh $(1) $(2) $(3) $(4) '$(5)' $(6)
endef
