# release 1.5 on the ECO design: the release's top, finished again over the fixed granule manager
source flow/sabarmati_ree/settings.tcl
