#!/bin/bash
# Stage stamp
set -euo pipefail

# Read the stamp's path and the inputs
# An input is a file, a make setting (NAME=VALUE) or a tool (@openroad).
stamp=$1
shift
stage=$(basename "$stamp" .stamp)

# Sort the inputs
# Paths inside the checkout are written relative to it, so that another
# checkout over the same build folder gives the same stamp.
files=()
settings=()
tools=()
for input in "$@"; do
  case $input in
    *=*) settings+=("$input") ;;
    @*) tools+=("${input#@}") ;;
    *)
      if [[ ! -f $input ]]; then
        echo "stamp $stage: missing input $input" >&2
        exit 1
      fi
      input=${input#"$(pwd -P)"/}
      files+=("${input#"$PWD"/}")
      ;;
  esac
done

# List the digests, settings and tool versions
list_inputs() {
  local setting tool version
  if (( ${#files[@]} )); then
    sha256sum -- "${files[@]}" | awk '{print "file", $1, $2}'
  fi
  for setting in "${settings[@]}"; do
    echo "set $setting"
  done
  for tool in "${tools[@]}"; do
    case $tool in
      yosys) version=$(yosys -V | head -n 1) ;;
      klayout) version=$(klayout -v | head -n 1) ;;
      *) version=$("$tool" -version | head -n 1) ;;
    esac
    if [[ -z $version ]]; then
      echo "stamp $stage: $tool gives no version" >&2
      return 1
    fi
    echo "tool $tool $version"
  done
}

mkdir -p "$(dirname "$stamp")"
trap 'rm -f "$stamp.new"' EXIT
list_inputs > "$stamp.new"

# Keep the old stamp, and its date, when nothing changed
if [[ -f $stamp ]] && cmp -s "$stamp" "$stamp.new"; then
  exit 0
fi

# Name what changed
if [[ -f $stamp ]]; then
  changed=$( { diff "$stamp" "$stamp.new" || true; } | sed -n 's/^[<>] //p' |
    awk '$1 == "file" {print $3} $1 == "set" {sub(/=.*/, "", $2); print $2} $1 == "tool" {print $2}' |
    sort -u | paste -sd ' ')
  echo "stamp $stage: changed $changed"
else
  echo "stamp $stage: new"
fi
mv "$stamp.new" "$stamp"
