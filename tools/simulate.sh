#!/usr/bin/env bash
# Runs one four-state simulation with poppy in the current folder.
#   simulate.sh --top NAME [--gates] [--library FILE]... [--threads N] FILE... [+PLUSARG]...
# --gates runs a netlist with the cell models' specify blocks off.
set -u
top=""
options=()
sources=()
threads=1
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --gates) options+=(-nospecify); shift ;;
    --library) options+=(-v "$2"); shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    +*) options+=("$1"); shift ;;
    *) sources+=("$1"); shift ;;
  esac
done
if [ -z "$top" ] || [ ${#sources[@]} -eq 0 ]; then
  echo "simulate.sh: a top and at least one source are needed" >&2
  exit 2
fi
exec poppy sim --top "$top" --threads "$threads" --error-exit 1 "${options[@]}" "${sources[@]}"
