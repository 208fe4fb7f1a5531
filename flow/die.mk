# Die selection
#
# DIE=ammanford_bpc builds release 3.0's die, DIE=ammanford_bpc_compact the
# compact die. Each die has its own design file, build folder and sign-off
# files, and the compact die's settings change the first die's from the
# files in flow/compact, sourced after flow/settings.

DIE ?= ammanford_bpc
DIES := ammanford_bpc ammanford_bpc_compact

ifeq ($(DIE),ammanford_bpc)
DIE_BUILD := build
DESIGN_FILE := design.json
DIE_SETTINGS :=
else ifeq ($(DIE),ammanford_bpc_compact)
DIE_BUILD := build/compact
DESIGN_FILE := design_compact.json
DIE_SETTINGS := flow/compact
else
$(error DIE must be one of $(DIES), not $(DIE))
endif

# documents that the layout checks write for the die
LAYOUT_DOC := $(if $(DIE_SETTINGS),doc/$(notdir $(DIE_SETTINGS)),doc)

DIE_SETTINGS_FILES := $(if $(DIE_SETTINGS),$(sort $(wildcard $(DIE_SETTINGS)/*.tcl)))
DESIGN_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["macros"]))')
export DIE DIE_SETTINGS DESIGN_FILE LAYOUT_DOC

# The makefile exports its die's layout folder and netlist to every recipe.
# A recipe that starts a make of either die clears them first, so that the
# inner make takes its own die's defaults.
DIE_FREE_ENV := env -u PNR_DIR -u NETLIST
