#!/bin/sh
# Negative control of the equivalence check
#
# eqcheck_refute.sh POINT DATABASE STAGES WORK_DIR RTL..
# Runs tools/eqcheck.sh on a design that carries a planted fault and passes only if the
# checker refutes it with a counterexample at the compare point POINT (an output port).
# No answer within the budget, a crash or a difference named elsewhere is a failure.

set -u
point="$1"
shift
work="$3"

echo "equivalence-negative: expecting a difference at $point"
TRACE=difference.vcd tools/eqcheck.sh "$@" || true
exec python3 tools/eqcheck_refuted.py "$work" "$point"
