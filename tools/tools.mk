# synthesis: gatesyn, driven by tools/synth.tcl with the settings in the environment
SYNTH_TOOL = gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# place and route: laypnr, which reads the flow's OpenROAD Tcl; each stage is one script
PNR_TOOL = laypnr
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -exit -threads $(PNR_THREADS)

# pictures: openroad, which cannot read laypnr's .odb, so it is given the DEF
VIEW_TOOL = openroad
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -no_splash -exit

# the timer's warnings for a constraint whose objects are missing
UNMATCHED_CONSTRAINT = \[WARNING STA-(0337|0338|0339|0340|0341|0342|0343|0344|0345|0346|0347|0348|0349|0350|0351|0352|0353|0354|0355|0356|0357|0358|0359|0360|0361|0362|0363|0364|0365|0366|0367|3294)\]
