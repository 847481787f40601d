# Tool commands of the release 2.0 flow

# Timing read as the sign-off reads it, in the timer that its timing checks run: $(call time_as_signoff,SCRIPT)
time_as_signoff = openroad -threads $(FLOW_THREADS) -exit $(1)
