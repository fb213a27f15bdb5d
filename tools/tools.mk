# Tool commands for the Makefile

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# $(call synthesize,top,files,sdc,blackboxes,kept modules,out dir)
synthesize = SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' \
  SYNTH_BLACKBOXES='$(4)' SYNTH_KEEP_MODULES='$(5)' SYNTH_OUT_DIR='$(6)' \
  SYNTH_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' SYNTH_LEFS='$(LEFS)' \
  SYNTH_DONT_USE='$(DONT_USE)' SYNTH_THREADS=$(THREADS) \
  $(SYNTH) $(SYNTH_SCRIPT) > $(6)/synth.log 2>&1

# place and route; scripts take OpenROAD's commands
PNR := laypnr
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)

# $(call pnr,script,log)
pnr = $(PNR) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# pictures come from OpenROAD itself, which draws without a window
VIEWER := openroad
view = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit $(1) > $(2) 2>&1
