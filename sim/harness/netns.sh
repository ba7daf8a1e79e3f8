#!/usr/bin/env bash
# Runs a command in a new network namespace that holds only lo, then deletes the namespace
set -u

[ "$(id -u)" = 0 ] || { echo "netns: a network namespace and a TAP device need root"; exit 1; }
command -v ip > /dev/null || { echo "netns: ip is not installed (apt-get install iproute2)"; exit 1; }
[ -c /dev/net/tun ] || { echo "netns: /dev/net/tun is missing"; exit 1; }
[ $# -gt 0 ] || { echo "usage: netns.sh <command> [argument ...]"; exit 1; }

name="qrd-harness-$$"
ip netns add "$name" || { echo "netns: cannot create network namespace $name"; exit 1; }
trap 'ip netns delete "$name"' EXIT
ip netns exec "$name" ip link set lo up || exit 1

ip netns exec "$name" "$@"
status=$?
exit $status
