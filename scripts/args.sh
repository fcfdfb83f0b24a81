#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# args.sh : NAME=value arguments of the simulation scripts
# -----------------------------------------------------------------------------

# settings USAGE ARGUMENT...
settings() {
  for argument in "${@:2}"; do
    case "$argument" in
      *=*) export "${argument?}" ;;
      *)   echo "usage: $1"
           exit 2 ;;
    esac
  done
}
