#!/usr/bin/env bash
# fails unless every tool that the build calls is on the PATH
status=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
