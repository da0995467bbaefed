#!/bin/bash
# Runs every check of the continuous integration in order and counts them
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -3 "build/ci/$name.log"
  else
    failed=$((failed + 1))
    tail -40 "build/ci/$name.log"
    echo "ci: $name failed, see build/ci/$name.log"
  fi
}

step model_tests python3 -m pytest -q model
step cases_current python3 model/gen_cases.py --check
step cases_model python3 model/egc_model.py
step grade_design python3 scripts/grade_design_check.py design.json design_grade1200.json
step function signoff run signoff/egc_derivative.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_function
step lanes2 make lanes2-sim
step place make place
step checks make checks
step equiv make equiv
step scan_shift make scan-sim
step reset_xstate make xstate-sim
step early make early
step proof_controls make proof-controls

# Functional ECO of release 1.3: the patched copy, its own models and cases, and the patched
# bench with coverage and mutants on the patched RTL
step eco_source make eco-source ECO=nonfinite
step eco_source_fault make eco-source-fault ECO=nonfinite
step eco_grade_design python3 scripts/grade_design_check.py --root . build/eco_nonfinite/src/design.json build/eco_nonfinite/src/design_grade1200.json
step eco_function signoff run signoff/egc_nonfinite.toml --only design,bench,coverage,mutants --out build/ci/signoff_eco_function
step eco_grade_bench signoff run signoff/egc_grade1200_nonfinite.toml --only design,bench --out build/ci/signoff_eco_grade_bench

# Release 1.4: the spare base placed and held to the spare rules, the rules seen failing, the
# register block proofs with their controls, the metal-only change's patched copy with its
# benches, coverage and mutants, and the unit benches on every source
step spare_place make place VARIANT=spare
step spare_checks make checks VARIANT=spare
step spare_check_fault make spare-check-fault VARIANT=spare
step spare_equiv make equiv VARIANT=spare
step regs_proofs make regs-proof ECO=nonfinite
step regs_proofs_flag make regs-proof VARIANT=spare ECO=flag
step regs_controls make regs-controls
step flag_source make eco-source VARIANT=spare ECO=flag
step flag_source_fault make eco-source-fault VARIANT=spare ECO=flag
step flag_grade_design python3 scripts/grade_design_check.py --root . build/eco_flag/src/design.json build/eco_flag/src/design_grade1200.json
step flag_function signoff run signoff/egc_spare_flag.toml --only design,bench,coverage,mutants --out build/ci/signoff_flag_function
step request_probe make request-probe ECO=nonfinite
step request_probe_flag make request-probe VARIANT=spare ECO=flag
step unit_sims make unit-sims
step unit_sims_nonfinite make unit-sims ECO=nonfinite
step unit_sims_flag make unit-sims VARIANT=spare ECO=flag

# Release 1.5: the second metal revision's patched copy, its benches, coverage and mutants
step ports_source make eco-source VARIANT=spare ECO=ports
step ports_source_fault make eco-source-fault VARIANT=spare ECO=ports
step ports_grade_design python3 scripts/grade_design_check.py --root . build/eco_ports/src/design.json build/eco_ports/src/design_grade1200.json
step ports_function signoff run signoff/egc_spare_ports.toml --only design,bench,coverage,mutants --out build/ci/signoff_ports_function
step request_probe_ports make request-probe VARIANT=spare ECO=ports
step unit_sims_ports make unit-sims VARIANT=spare ECO=ports

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
