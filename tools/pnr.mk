# place and route: one batch session per stage, four threads
PNR_THREADS = 4
PNR = laypnr -exit -no_splash -threads $(PNR_THREADS)
PNR_LOG = -log
