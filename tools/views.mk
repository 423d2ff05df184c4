# Hand-off views from the final database, which only the layout tool reads. It also writes
# the abstract and the timing models.

# views session: log stem (the session takes VIEWS_STEP, VIEWS_CORNER and its folders from the environment)
define run_views
	$(MEASURE) $1.time $(PIN) laypnr -threads $(FLOW_THREADS) -no_splash -exit flow/views.tcl > $1.log 2>&1 \
	  || { tail -30 $1.log; exit 1; }
endef
