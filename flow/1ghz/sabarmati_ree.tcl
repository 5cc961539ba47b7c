# settings of the 1 GHz grade: the release's, with the changes below
source flow/sabarmati_ree/settings.tcl
