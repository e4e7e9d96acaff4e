# pictures come from OpenROAD's viewer, since the place-and-route tool draws none
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)
