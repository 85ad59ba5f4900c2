# Tools of the flow and the options that every call shares

# Threads are pinned, so that every run of a stage repeats exactly.
THREADS := 8

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesis: tools/synth.tcl takes KEY=VALUE words (top, out, sdc, files, blackbox, libs, lefs, threads).
SYNTH_RUN = $(SYNTH) tools/synth.tcl threads=$(THREADS)

# Layout: one session a stage, from the project's root, with its own log.
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)
PNR_LOG = -log
