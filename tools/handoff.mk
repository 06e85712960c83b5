HANDOFF_THREADS ?= 2

# a hand-off or ECO script in a router session of its own, pinned to the hand-off's threads
HANDOFF_ROUTER = /usr/local/bin/laypnr -exit -no_init -no_splash -threads $(HANDOFF_THREADS) $(1)
