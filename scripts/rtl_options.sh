# Sourced by the RTL checks: reads [-o DIR] [-r RTL_FILE]... and sets out (the
# output folder, made absolute) and sources (rtl/*.sv, where -r puts a file
# in place of the one of the same name). Needs root, out (the default), name
# (for messages) and usage.
replaced=()
while getopts "o:r:" option; do
  case $option in
    o) out=$OPTARG ;;
    r) replaced+=("$(realpath "$OPTARG")") ;;
    *) echo "usage: $usage" >&2; exit 2 ;;
  esac
done
out=$(realpath -m "$out")

sources=()
for file in "$root"/rtl/*.sv; do
  for other in "${replaced[@]}"; do
    if [ "$(basename "$other")" = "$(basename "$file")" ]; then
      echo "$name: $(basename "$file") replaced by $other"
      file=$other
    fi
  done
  sources+=("$file")
done
