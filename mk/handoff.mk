# Hand-off views of both levels from their final databases, with their checks

.PHONY: handoff chan-handoff top-handoff

handoff: chan-handoff top-handoff

chan-handoff top-handoff:
	@echo "FAIL $@: the hand-off views are not built yet"; exit 1
