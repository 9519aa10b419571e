# Builds of earlier releases

# Release commits
RELEASE_COMMIT_1.0 := 6cec3da66c0d9ab01b7fe18d49ca7e2656767975
RELEASE_COMMIT_1.1 := 86e8cdddbfb25d83ec21f8bc4a3a477868a94d4b
RELEASE_COMMIT_2.0 := 67ec94393c04888db710c2dc5a7aa7c9a158213b
RELEASE_COMMIT_2.1 := 3e06c462d734aba8390011ed5ad0db86eec0bb53
RELEASE_COMMIT_3.0 := 9d5ee0adf512744ac7bfdc71bb70a7601d8536f8
RELEASE_COMMIT_3.1 := 576370698bda91c9646fb2cc3a80730939b55c1d
RELEASES := 1.0 1.1 2.0 2.1 3.0 3.1

RELEASE ?=
RELEASE_TARGET ?= signoff
RELEASE_BUILD := build/release
RELEASE_DIR = $(RELEASE_BUILD)/$(RELEASE)
RELEASE_COMMIT = $(RELEASE_COMMIT_$(RELEASE))

# Stop unless RELEASE names exactly one release of the table
release_valid = $(and $(filter 1,$(words $(RELEASE))),$(filter $(RELEASE),$(RELEASES)))
release_known = $(if $(release_valid),,$(error RELEASE must name one of $(RELEASES), for example make $@ RELEASE=2.1))

.PHONY: release-build release-clean

# Check the release commit out as a detached worktree of its own
# --force takes the path back when its folder was deleted by hand and git still lists the worktree. A
# folder that exists is still refused.
$(RELEASE_BUILD)/%/.git:
	@mkdir -p $(RELEASE_BUILD)
	git worktree add --force --detach $(RELEASE_BUILD)/$* $(RELEASE_COMMIT_$*)

# Run the release's own make in its checkout
# This command line's variables and flags are kept out of the release's make, which has settings of its
# own, so give that make's variables in RELEASE_TARGET (signoff SIGNOFF_JOBS=4). No lock stands beside
# the checkout, and the sign-off command's lock check reads N/A there.
RELEASE_UNSET = -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(strip \
	$(foreach variable,$(.VARIABLES),$(if $(filter command line,$(origin $(variable))),-u $(variable))))

release-build: $(if $(release_valid),$(RELEASE_DIR)/.git)
	$(release_known)
	@echo "release: $(RELEASE) is commit $(RELEASE_COMMIT), checked out in $(RELEASE_DIR)"
	@test "$$(git -C $(RELEASE_DIR) rev-parse HEAD)" = $(RELEASE_COMMIT) \
		|| { echo "release: $(RELEASE_DIR) is not at $(RELEASE_COMMIT); remove it with make release-clean RELEASE=$(RELEASE)"; exit 1; }
	@changed=$$(git -C $(RELEASE_DIR) status --porcelain --untracked-files=no); \
	test -z "$$changed" || { echo "$$changed"; \
		echo "release: files in $(RELEASE_DIR) differ from the commit; restore them with git -C $(RELEASE_DIR) checkout -- ."; exit 1; }
	@echo "release: running make $(RELEASE_TARGET) in $(RELEASE_DIR)"
	cd $(RELEASE_DIR) && env $(RELEASE_UNSET) make $(RELEASE_TARGET)

# Remove a release's checkout and its build folder
release-clean:
	$(release_known)
	git worktree remove --force $(RELEASE_DIR)
