# CI and project checks

.PHONY: ci check-floorplan-pe

ci:
	scripts/ci_steps.sh

check-floorplan-pe:
	$(CHECK_FLOORPLAN) --pe $(or $(PE_BUILD),build/pe)/place.odb
