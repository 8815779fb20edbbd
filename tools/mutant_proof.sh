#!/bin/sh
# ============================================================================
# mutant_proof.sh : eqcheck of a changed RTL copy against a golden copy
# ============================================================================
#
# Usage: tools/mutant_proof.sh WORK_DIR TOP GOLDEN_DIR CANDIDATE_DIR FILES...
# FILES are paths below both RTL folders. PROOF_BOXES names the register
# file macros that stay boxes, compared at their pins; a macro that is not
# named is built from the model that FILES must then carry.
# PROOF_REGISTERS=paired compares register by register from power-up and lets
# a register hold the complement of its partner; free (the default) compares
# in mode replace, one direction a run.

set -eu

work_dir=$1
top=$2
golden_dir=$3
candidate_dir=$4
shift 4

rm -rf "$work_dir"
mkdir -p "$work_dir/in"
work=$(realpath "$work_dir")

golden_files=""
candidate_files=""
for file in "$@"; do
  golden_files="$golden_files $golden_dir/$file"
  candidate_files="$candidate_files $candidate_dir/$file"
done

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

lib_dir=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
libs=""
for vt in LVT RVT SLVT; do
  for name in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
              OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
              SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    libs="$libs $lib_dir/asap7sc7p5t_$name"
  done
done
for box in ${PROOF_BOXES:-}; do
  libs="$libs $lib_dir/$box.lib"
done

lib_words=""
for lib in $libs; do
  lib_words="$lib_words --lib $lib"
done

# ----------------------------------------------------------------------------
# Reference and candidate netlist
# ----------------------------------------------------------------------------

# shellcheck disable=SC2086
gatesyn ref --top "$top" $lib_words --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $golden_files > "$work/ref.log" 2>&1 \
  || { tail -n 5 "$work/ref.log"; exit 5; }

# Registers keep their names and polarity, so that they pair with the
# reference. The flip-flops are those of the project's synthesis.
# shellcheck disable=SC2086
gatesyn --top "$top" $lib_words --threads 4 --period 1000 \
  --registers keep --same-polarity \
  --dont-use 'SDF*' --dont-use 'ICG*' --dont-use 'DFFHQx4_*' --dont-use 'DFFLQ*' \
  --dont-use 'DFFASRHQN*' --dont-use 'DHLx*' --dont-use 'DLLx*' \
  --stages "$work/in/stages" -o "$work/in/net.v" $candidate_files > "$work/synth.log" 2>&1 \
  || { tail -n 5 "$work/synth.log"; exit 5; }

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  separator=""
  for lib in $libs; do
    printf "%s'%s'" "$separator" "$lib"
    separator=", "
  done
  echo "]"
  case "${PROOF_REGISTERS:-free}" in
    paired)
      echo "registers: paired"
      echo "polarity: either"
      echo "controls: plain"
      ;;
    free)
      echo "mode: replace"
      ;;
    *)
      echo "mutant_proof.sh: PROOF_REGISTERS must be free or paired" >&2
      exit 4
      ;;
  esac
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: ${PROOF_WALL_S:-900}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Exit 0 is equivalent, 1 a difference, 2 no answer; the caller judges
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m 1 'Verdict:' run.log | sed 's/^.*Verdict: //' | cut -c1-200
exit "$status"
