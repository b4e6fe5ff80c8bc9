# SYNTHESIS WITH STAGES
# The project's synthesis script again, writing its inner stages into STAGES for the proof.
# It takes the environment of the synthesis stage rule.
synthesize_stages = gatesyn --run-record $(1)/synth.run.json tools/equiv/synth_stages.tcl

# REFERENCE
# $(call equiv_reference,TOP,LIBERTY,FILE_LIST,OUT) writes the RTL as one flat module of word
# cells. Library cells and macros stay boxes, and the scan outputs are left out.
equiv_reference = gatesyn ref --top $(1) $(addprefix --lib ,$(2)) --remove-port scan_out \
	--findings $(4).findings -o $(4) -f $(3)

# PROOF
# $(call equiv_job,TOP,LIBERTY,BUDGET_S,THREADS) prints the job file. The checker runs in the
# job's own folder, with its inputs in in/, and refuses paths through symbolic links.
comma := ,
equiv_job = sed -e 's|@TOP@|$(1)|' -e "s|@LIBERTY@|$(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(2))))|" \
	-e 's|@BUDGET@|$(3)|' -e 's|@THREADS@|$(4)|' tools/equiv/job.yaml.in

EQUIVALENCE = eqcheck --config

# Exit 0 is a proof. 1 is a difference, 2 no answer within the budget, 3 to 5 a refused input
# or a tool fault.
EQUIV_DIFFERENT = 1
EQUIV_UNDECIDED = 2
