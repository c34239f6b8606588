# =====================================================================
# top.mk   tool commands of the top level flow
# =====================================================================

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------
# $(call synthesize_top,top,netlist,sdc,reports,libraries,lefs,sources)
synthesize_top = gatesyn tools/synth_top.tcl $(SYNTH_THREADS) $(1) $(2) $(3) $(4) "$(5)" "$(6)" $(7)
