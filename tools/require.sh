#!/usr/bin/env bash
# Prints the flow tools of this folder that are not on PATH, and fails if there are any.
absent=""
for tool in gatesyn laypnr poppy eqcheck; do
  command -v "$tool" > /dev/null || absent="$absent $tool"
done
[ -z "$absent" ] || { echo "$absent"; exit 1; }
