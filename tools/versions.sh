#!/usr/bin/env bash
set -uo pipefail

status=0
for tool in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool is not installed"
    status=1
    continue
  fi
  case $tool in
    laypnr) "$tool" -version 2>&1 | head -1 ;;
    *) "$tool" --version 2>&1 | head -1 ;;
  esac
done
exit $status
