#!/bin/sh
# A solver that decides nothing, for the ECO comparison's failure case
cat > /dev/null
echo unknown
