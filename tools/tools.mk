# Tools of the flow and the options that every call shares

# Threads are pinned, so that every run of a stage repeats exactly.
THREADS := 8

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesis: tools/synth.tcl takes KEY=VALUE words (top, out, sdc, files, blackbox, libs, lefs, threads).
SYNTH_RUN = $(SYNTH) tools/synth.tcl threads=$(THREADS)
# Lines of the synthesis log shown after each run: its timing notes and errors
SYNTH_LOG_LINES := FLOW-04[0-2]|ERROR

# Layout: one session a stage, from the project's root, with its own log.
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)
PNR_LOG = -log

# Hook of the timing-view stages of ECO 2's partition: gates are timed as the sign-off timer times them
PNR_VIEW_HOOK := tools/view_timing.tcl
