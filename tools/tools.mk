# Tool commands for the flow; the rest of the project reaches the tools only
# through these variables.

THREADS ?= 8

# synthesis
SYNTH ?= gatesyn

# place and route (OpenROAD command language)
PNR ?= laypnr -threads $(THREADS) -no_splash -exit

# four-state simulation
SIM ?= poppy sim

# equivalence
EQUIV ?= eqcheck

# Add the synthesis and equivalence rules without taking over the default
# goal of the makefile that includes this one.
tools_goal := $(.DEFAULT_GOAL)
include tools/synth.mk tools/equiv.mk tools/scan.mk
.DEFAULT_GOAL := $(tools_goal)

# router steps outside OpenROAD's command set, sourced by every stage
PNR_HOOKS ?= $(abspath tools/pnr_hooks.tcl)
export PNR_HOOKS
