# Equivalence check of a netlist with the RTL

# eqcheck on a job from tools/equiv.yaml, with the reference written by
# gatesyn and the stages of the synthesis that made the netlist as hints
EQUIV_THREADS ?= 4
PROVE_NETLIST = \
  RTL_FILES="$(RTL_FILES)" \
  DECODE_PARALLELISM=$(DECODE_PARALLELISM) \
  STDCELL_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  SRAM_LIB=$(SRAM_VIEWS)/lib/$(SRAM_CELL)_slow_1p08V_125C.lib \
  SYNTH_STAGES=$(SYNTH_DIR)/stages \
  EQUIV_THREADS=$(EQUIV_THREADS) \
  tools/equiv.sh

# Equivalence of a unit with and without a mutant made by hand: gatesyn
# writes the RTL's reference and both netlists, and eqcheck proves each
# netlist against the reference with tools/mutant_equiv.yaml
PROVE_MUTANT = \
  STDCELL_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  EQUIV_THREADS=$(EQUIV_THREADS) \
  tools/mutant_equiv.sh
