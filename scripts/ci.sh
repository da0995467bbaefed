#!/bin/bash
# Runs every check of the continuous integration and counts them. The patched copies are made
# first, one after another, since several later steps read them; then each release's steps run
# in a group of their own, the groups side by side.
cd "$(dirname "$0")/.."

rm -rf build/ci
mkdir -p build/ci
start=$SECONDS

step() {
  local name=$1
  shift
  local begin=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "pass $((SECONDS - begin))" > "build/ci/$name.status"
  else
    echo "fail $((SECONDS - begin))" > "build/ci/$name.status"
  fi
  echo "$name" >> "build/ci/order.$group"
}

# Patched copies of every ECO and of the derivative
group=sources
step eco_source make eco-source ECO=nonfinite
step flag_source make eco-source VARIANT=spare ECO=flag
step ports_source make eco-source VARIANT=spare ECO=ports
step lanes2_source make eco-source VARIANT=lanes2 ECO=lanes2
step status_source make eco-source VARIANT=spare ECO=status
step status_lanes2_source make eco-source VARIANT=lanes2 ECO=status

# Frozen design: model, bench with coverage and mutants, placement and its checks
frozen() {
  group=frozen
  step model_tests python3 -m pytest -q model
  step cases_current python3 model/gen_cases.py --check
  step cases_model python3 model/egc_model.py
  step grade_design python3 scripts/grade_design_check.py design.json design_grade1200.json
  step function signoff run signoff/egc_derivative.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_function
  step place make place
  step checks make checks
  step equiv make equiv
  step scan_shift make scan-sim
  step reset_xstate make xstate-sim
  step early make early
  step proof_controls make proof-controls
  step unit_sims make unit-sims
}

# Release 1.3: the functional ECO's copy, its own models and cases, and the patched bench with
# coverage and mutants on the patched RTL
nonfinite() {
  group=nonfinite
  step eco_source_fault make eco-source-fault ECO=nonfinite
  step eco_grade_design python3 scripts/grade_design_check.py --root . build/eco_nonfinite/src/design.json build/eco_nonfinite/src/design_grade1200.json
  step eco_function signoff run signoff/egc_nonfinite.toml --only design,bench,coverage,mutants --out build/ci/signoff_eco_function
  step eco_grade_bench signoff run signoff/egc_grade1200_nonfinite.toml --only design,bench --out build/ci/signoff_eco_grade_bench
  step request_probe make request-probe ECO=nonfinite
  step unit_sims_nonfinite make unit-sims ECO=nonfinite
}

# Release 1.4: the spare base placed and held to the spare rules, the rules seen failing, the
# register block proofs with their controls, and the metal-only change's copy with its benches
spare() {
  group=spare
  step spare_place make place VARIANT=spare
  step spare_checks make checks VARIANT=spare
  step spare_check_fault make spare-check-fault VARIANT=spare
  step spare_equiv make equiv VARIANT=spare
  step regs_proofs make regs-proof ECO=nonfinite
  step regs_proofs_flag make regs-proof VARIANT=spare ECO=flag
  step regs_controls make regs-controls
  step flag_source_fault make eco-source-fault VARIANT=spare ECO=flag
  step flag_grade_design python3 scripts/grade_design_check.py --root . build/eco_flag/src/design.json build/eco_flag/src/design_grade1200.json
  step flag_function signoff run signoff/egc_spare_flag.toml --only design,bench,coverage,mutants --out build/ci/signoff_flag_function
  step request_probe_flag make request-probe VARIANT=spare ECO=flag
  step unit_sims_flag make unit-sims VARIANT=spare ECO=flag
}

# Release 1.5: the second metal revision's copy, its benches, coverage and mutants
ports() {
  group=ports
  step ports_source_fault make eco-source-fault VARIANT=spare ECO=ports
  step ports_grade_design python3 scripts/grade_design_check.py --root . build/eco_ports/src/design.json build/eco_ports/src/design_grade1200.json
  step ports_function signoff run signoff/egc_spare_ports.toml --only design,bench,coverage,mutants --out build/ci/signoff_ports_function
  step request_probe_ports make request-probe VARIANT=spare ECO=ports
  step unit_sims_ports make unit-sims VARIANT=spare ECO=ports
}

# Release 1.6: the two-lane derivative's copy and its package, its bench with coverage and
# mutants, and its own outline placed and held to the floorplan, scan and spare rules
lanes2() {
  group=lanes2
  step lanes2_source_fault make eco-source-fault VARIANT=lanes2 ECO=lanes2
  step lanes2_grade_design python3 scripts/grade_design_check.py --root . build/eco_lanes2/src/design.json build/eco_lanes2/src/design_grade1200.json
  step lanes2_function signoff run signoff/egc_lanes2.toml --only design,bench,coverage,mutants --out build/ci/signoff_lanes2_function
  step lanes2_place make place VARIANT=lanes2
  step lanes2_package make lanes-check VARIANT=lanes2
  step lanes2_checks make checks VARIANT=lanes2
  step lanes2_spare_check_fault make spare-check-fault VARIANT=lanes2
  step lanes2_equiv make equiv VARIANT=lanes2
  step lanes2_early make early VARIANT=lanes2
  step unit_sims_lanes2 make unit-sims VARIANT=lanes2 ECO=lanes2
}

# Release 1.7: the grade at release 1.5's function, its bench on the stacked copy at 833 ps with
# coverage and mutants, and release 1.2's outline placed and held to the floorplan, grid, scan
# and spare rules
grade1200_spare() {
  group=grade1200_spare
  step grade_spare_function signoff run signoff/egc_grade1200_spare.toml --only design,bench,coverage,mutants --out build/ci/signoff_grade_spare_function
  step grade_spare_place make place VARIANT=grade1200_spare
  step grade_spare_package make lanes-check VARIANT=grade1200_spare
  step grade_spare_checks make checks VARIANT=grade1200_spare
  step grade_spare_spare_check_fault make spare-check-fault VARIANT=grade1200_spare
  step grade_spare_ir_share_fault make ir-share-fault VARIANT=grade1200_spare
  step grade_spare_equiv make equiv VARIANT=grade1200_spare
  step grade_spare_early make early VARIANT=grade1200_spare
}

# Release 1.8: the STATUS fix on the copies at four and two lanes, their benches with coverage
# and mutants, the grade's bench at 833 ps, and the STATUS edge run seen failing on the RTL
# that each copy stacks on
status() {
  group=status
  step status_source_fault make eco-source-fault VARIANT=spare ECO=status
  step status_lanes2_source_fault make eco-source-fault VARIANT=lanes2 ECO=status
  step status_grade_design python3 scripts/grade_design_check.py --root . build/eco_status/src/design.json build/eco_status/src/design_grade1200.json
  step status_function signoff run signoff/egc_spare_status.toml --only design,bench,coverage,mutants --out build/ci/signoff_status_function
  step status_lanes2_function signoff run signoff/egc_lanes2_status.toml --only design,bench,coverage,mutants --out build/ci/signoff_status_lanes2_function
  step status_grade_bench signoff run signoff/egc_grade1200_spare_status.toml --only design,bench --out build/ci/signoff_status_grade_bench
  step status_edges_fault make status-edges-fault VARIANT=spare ECO=status
  step status_edges_fault_lanes2 make status-edges-fault VARIANT=lanes2 ECO=status
  step status_edges_fault_grade make status-edges-fault VARIANT=grade1200_spare ECO=status
  step unit_sims_status make unit-sims VARIANT=spare ECO=status
  step unit_sims_status_lanes2 make unit-sims VARIANT=lanes2 ECO=status
}

frozen &
nonfinite &
spare &
ports &
lanes2 &
grade1200_spare &
status &
wait

# The fault runs of the package and strap checks read another variant's synthesis or placement,
# which the groups above build, so they wait for them
group=last
step lanes2_package_fault make lanes-check-fault VARIANT=lanes2
step grade_spare_package_fault make lanes-check-fault VARIANT=grade1200_spare
step grade_spare_strap_fault make strap-check-fault VARIANT=grade1200_spare

passed=0
failed=0
for group in sources frozen nonfinite spare ports lanes2 grade1200_spare status last; do
  while read -r name; do
    read -r verdict seconds < "build/ci/$name.status"
    echo "== $name ($group, ${seconds} s)"
    if [ "$verdict" = pass ]; then
      passed=$((passed + 1))
      tail -3 "build/ci/$name.log"
    else
      failed=$((failed + 1))
      tail -40 "build/ci/$name.log"
      echo "ci: $name failed, see build/ci/$name.log"
    fi
  done < "build/ci/order.$group"
done

echo "ci: $passed passed, $failed failed in $((SECONDS - start)) s"
test "$failed" -eq 0
