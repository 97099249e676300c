# ============================================================================
# level_options.sh : options and level of the timing wrappers
# ============================================================================

# Sourced after the caller sets tool, its defaults and the list options of
# the variables that it takes. Each option --NAME VALUE sets the variable of
# that name, with dashes read as underscores.
while [ $# -gt 0 ]; do
  if [ $# -lt 2 ]; then
    echo "$tool: $1 needs a value" >&2
    exit 2
  fi
  name=${1#--}
  name=${name//-/_}
  case " $options " in
    *" $name "*) printf -v "$name" '%s' "$2" ;;
    *) echo "$tool: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done

case $level in
  top)  block=dmap_top ;;
  tile) block=dmap_tile ;;
  *) echo "$tool: unknown level $level" >&2; exit 2 ;;
esac
