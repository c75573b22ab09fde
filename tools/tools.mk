# tool commands, the only place outside tools/ scripts that names them
THREADS ?= 4

SYNTH = gatesyn
PNR = laypnr -exit -no_init -no_splash -threads $(THREADS)
PNR_HOOKS = tools/hooks
SIM = poppy sim
EQUIV = eqcheck
