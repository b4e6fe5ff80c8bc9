# $(call synthesize,FOLDER): gatesyn runs the synthesis script, with its inputs in the
# environment that the stage rule sets, and records the run in FOLDER.
synthesize = gatesyn --run-record $(1)/synth.run.json tools/synth.tcl

# Floorplan, placement and views are Tcl scripts that laypnr runs.
LAYOUT = laypnr -exit -no_init -no_splash -threads $(THREADS)
