# Tool calls of the hand-off views

VIEWS_THREADS ?= 2

# Layout tool command of the view sessions
# The view check runs its own sessions and gets this command as words, so that the check names no tool.
VIEWS_SESSION = $(LAYPNR) -threads $(VIEWS_THREADS) -exit

# Layout session of a view
# $(call views_script,SCRIPT,LOG,VARIABLES): one session of the layout tool, with VARIABLES in its environment.
define views_script
	@mkdir -p $(dir $(2))
	env $(3) $(VIEWS_SESSION) $(1) >$(2) 2>&1 || { tail -20 $(2); exit 1; }
endef
