#!/usr/bin/env bash
# ============================================================================
# stamp.sh
# Content stamp of a flow stage's inputs
# ============================================================================
# stamp.sh STAMP ITEM...
# An item is a file, FILE#Section for one ruled section of a make file, or
# =TEXT for a setting given on the command line. STAMP is rewritten only when
# the digest changes, so make sees a new date only for new content.
set -euo pipefail

stamp=$1
shift

section() {
  awk -v want="$2" '
    /^# =+$/ { ruler = 1; next }
    ruler && /^# / { current = substr($0, 3) }
    { ruler = 0 }
    current == want { print }
  ' "$1"
}

digest=$(
  for item in "$@"; do
    printf '== %s\n' "$item"
    case $item in
      =*)    printf '%s\n' "${item#=}" ;;
      *'#'*) test -f "${item%%#*}"
             section "${item%%#*}" "${item#*#}" ;;
      *)     cat "$item" ;;
    esac
  done | sha256sum | cut -d' ' -f1
)

if [[ ! -f $stamp || $(<"$stamp") != "$digest" ]]; then
  mkdir -p "$(dirname "$stamp")"
  printf '%s\n' "$digest" >"$stamp"
fi
