# $(call synthesize,FOLDER): gatesyn runs the synthesis script, with its inputs in the
# environment that the stage rule sets, and records the run in FOLDER.
synthesize = gatesyn --run-record $(1)/synth.run.json tools/synth.tcl

# Floorplan, placement and views are Tcl scripts that laypnr runs.
LAYOUT = laypnr -exit -no_init -no_splash -threads $(THREADS)

# $(call tree_bounds,SKEW_PS,SLEW_PS) bounds laypnr's tree builder, which otherwise spends skew
# on timing. The options are its own; the clock-tree scripts read them from TREE_BOUNDS.
tree_bounds = -max_skew $(1) -max_slew $(2)

# $(call synthesize_patch,FOLDER): gatesyn maps the ECO's hand patch onto the spare cells' functions.
synthesize_patch = gatesyn --run-record $(1)/patch.run.json tools/patch_synth.tcl
