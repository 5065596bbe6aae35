#!/bin/bash
# run 27, trials a to e: the derivative's tree stage (flow/cts.tcl of commit 35c3544) on run 26's placed database of
# chondrite_ofe_p4, with the lines after advance_late_gates changed as below. trials b to e stop after tree.odb (the
# tree before repair); trials a, cf and ef run the whole stage. each ends with the clock-tree check on its database at
# estimated parasitics and with runs/27_late_gates.tcl, which groups the sinks later than LATE_PS by gate copy.
# runs/27_upper_split.tcl is the trial's split of the gate tree's second level, which the flow now has as
# split_upper_clock_branches (flow/backend.tcl).
#   a   advance 15 ps, then split the last upper level again (45 um)
#   b   no gate copy advanced
#   c   as a, then the second level split (45 um, copies halfway)
#   d   as c, with at most 8 loads on a part of the last level's second split
#   e   no gate copy advanced, the second level split (45 um, copies halfway): the flow's setting since run 27
#   cf, ef  c and e through the whole stage
# trial folder: T=/var/cache/chondrite_ofe/trial27 (the build folder's place stage must be run 26's)
set -e
cd /work/main
T=${T:-/var/cache/chondrite_ofe/trial27}
R=$(pwd)/runs
mkdir -p $T
git show 35c3544:flow/cts.tcl > $T/cts_base.tcl
python3 - "$T" "$R" <<'PY'
import sys
T, R = sys.argv[1], sys.argv[2]
base = open(f'{T}/cts_base.tcl').read()
base = base.replace("source $::env(LEVEL_CLOCK)\n", "source $::env(LEVEL_CLOCK)\nsource " + R + "/27_upper_split.tcl\n")
adv = "advance_late_gates 15\nestimate_parasitics -placement\n"
est = "estimate_parasitics -placement\n"
variants = {
    'a': adv + "split_clock_branches 45 0 0.5\n" + est,
    'b': "advance_late_gates 1000\n" + est,
    'c': adv + "split_clock_branches 45 0 0.5\n" + est + "split_upper_branches 45\n" + est,
    'd': adv + "split_clock_branches 45 8 0.5\n" + est + "split_upper_branches 45\n" + est,
    'e': "advance_late_gates 1000\n" + est + "split_upper_branches 45\n" + est,
}
variants['cf'] = variants['c']
variants['ef'] = variants['e']
for name, lines in variants.items():
    text = base.replace(adv, lines)
    if name in 'bcde':
        cut = text.index("write_db $out/tree.odb\n") + len("write_db $out/tree.odb\n")
        text = text[:cut] + "exit\n"
    open(f'{T}/cts_{name}.tcl', 'w').write(text)
PY
export STACK_DIR=build/stack LIB_DIR=build/stack/lib FLOW_DIR=build/flow_p4 FLOW_SCRIPTS=flow CONSTRAINTS_DIR=constraints \
  LEVEL_SETTINGS=flow/levels/chondrite_ofe_p4.tcl LEVEL_CLOCK=flow/levels/chondrite_ofe_p4_clock.tcl \
  PLACE_DB=build/flow_p4/place/chondrite_ofe.odb QT_QPA_PLATFORM=offscreen
git show 35c3544:flow/levels/chondrite_ofe_p4_clock.tcl > $T/p4_clock.tcl
export LEVEL_CLOCK=$T/p4_clock.tcl
# run 27 ran trial a at 8 threads (with flow/cts_shift.tcl after it, whose database the check read), b to e at 3 and
# cf and ef at 4
trial() {
    local name=$1 db=$2 threads=$3
    mkdir -p $T/$name
    STAGE_DIR=$T/$name openroad -no_init -threads $threads -exit $T/cts_$name.tcl > $T/$name/log.txt 2>&1
    if [ $name = a ]; then
        STAGE_DIR=$T/$name openroad -no_init -threads $threads -exit flow/cts_shift.tcl > $T/$name/log_shift.txt 2>&1
    fi
    CLOCK_SKEW_LIMIT_PS=60 CLOCK_INSERTION_LIMIT_PS=300 CLOCK_BRANCHES=$T/$name/branches.txt CHECK_DB=$T/$name/$db \
        openroad -no_init -threads 4 -exit scripts/check_clock_tree.tcl > $T/$name/check.txt 2>&1 || true
    LATE_PS=290 CHECK_DB=$T/$name/$db openroad -no_init -threads 4 -exit $R/27_late_gates.tcl > $T/$name/late.txt 2>&1
    grep "check_clock_tree: .*clk " $T/$name/check.txt | sed "s/^/$name: /"
}
for name in ${TRIALS:-a b c d e cf ef}; do
    case $name in a) trial a chondrite_ofe.odb 8 ;; cf|ef) trial $name func.odb 4 ;; *) trial $name tree.odb 3 ;; esac
done
