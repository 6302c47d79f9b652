# Release rebuilds

# Releases by name and commit
RELEASES := 1.0:cbf68c069f4d49229315c9b32a65027128198250 1.1:f6146742a890642e35bb092e1198398afbef422d \
  1.2:8048dee21d0e4cad054c08b0aa49dbc9f5589e68 1.3:b020cd3173414c352fc06d06f0459ce695a5fb7c \
  2.0:359d4374ed23520d48dec97f63c0a8efe807e39a 2.1:7e48fa843ad6bc7643229f2f989ca97da5dfd78f \
  2.2:a23fe59b4639673a3ce4af869f281f299f2a0d0a 2.3:20336c0985ecffa5a2c5ddc6bea91334f7864f06

RELEASE_TARGET ?= layout
# Releases 1.0 and 1.1 share release 1.0's layouts; release 1.2 laid both revisions out again, and
# release 1.3 changed no RTL, constraint or layout file, so it keeps release 1.2's layouts; releases 2.0,
# 2.1, 2.2 and 2.3 of the 100 MHz grade have layouts of their own
RELEASE_CHECKSUMS ?= $(if $(filter 1.2 1.3,$(RELEASE)),eco/released_1_2.sha256,$(if $(filter 2.0,$(RELEASE)),eco/released_2_0.sha256,$(if $(filter 2.1,$(RELEASE)),eco/released_2_1.sha256,$(if $(filter 2.2,$(RELEASE)),eco/released_2_2.sha256,$(if $(filter 2.3,$(RELEASE)),eco/released_2_3.sha256,eco/released.sha256)))))
RELEASE_COMMIT = $(patsubst $(RELEASE):%,%,$(filter $(RELEASE):%,$(RELEASES)))
RELEASE_DIR = build/release_$(RELEASE)
RELEASE_SRC = $(RELEASE_DIR)/src

# Stop on a name that the table lacks, or on a commit that this clone lacks
define RELEASE_FIND
	@test -n "$(RELEASE_COMMIT)" \
	  || { echo "release: give RELEASE=NAME, one of: $(foreach release,$(RELEASES),$(firstword $(subst :, ,$(release))))"; exit 1; }
	@git cat-file -e "$(RELEASE_COMMIT)^{commit}" 2>/dev/null \
	  || { echo "release $(RELEASE): commit $(RELEASE_COMMIT) is not in this clone (a shallow clone lacks it; git fetch --unshallow brings it)"; exit 1; }
endef

.PHONY: release-build release-check release-check-selftest

# Export the commit and run its own make on it. The sources are exported afresh every time, and the
# build folder is kept while it holds a build of the same commit, so that a later target such as
# eco1-layout reuses the layouts. Remove build/release_NAME to build from an empty folder.
release-build:
	$(RELEASE_FIND)
	@echo "release $(RELEASE): exporting commit $(RELEASE_COMMIT) into $(RELEASE_SRC)"
	@if [ "$$(cat $(RELEASE_DIR)/commit 2>/dev/null)" != $(RELEASE_COMMIT) ]; then rm -rf $(RELEASE_DIR); fi
	mkdir -p $(RELEASE_SRC)/build
	test ! -L $(RELEASE_SRC)/build
	find $(RELEASE_SRC) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	set -o pipefail; git archive --format=tar $(RELEASE_COMMIT) | tar -x -C $(RELEASE_SRC)
	echo $(RELEASE_COMMIT) > $(RELEASE_DIR)/commit

# Run the release's own make
	@echo "release $(RELEASE): make $(RELEASE_TARGET) in $(RELEASE_SRC)"
	$(MAKE) -C $(RELEASE_SRC) $(RELEASE_TARGET) PNR_THREADS=$(PNR_THREADS) SYNTH_THREADS=$(SYNTH_THREADS)
	@echo "release $(RELEASE): make $(RELEASE_TARGET) done"

# Hold the rebuilt released layouts to the released checksums
release-check:
	$(RELEASE_FIND)
	@test "$$(cat $(RELEASE_DIR)/commit 2>/dev/null)" = $(RELEASE_COMMIT) \
	  || { echo "release $(RELEASE): $(RELEASE_SRC) holds no export of commit $(RELEASE_COMMIT); run make release-build first"; exit 1; }
	@test -f $(RELEASE_CHECKSUMS) || { echo "release $(RELEASE): no checksum file $(RELEASE_CHECKSUMS)"; exit 1; }

# Compare the commit's own checksum file with this checkout's; release 1.0 predates it
	@if git cat-file -e $(RELEASE_COMMIT):eco/released.sha256 2>/dev/null; then \
	  cmp $(RELEASE_SRC)/eco/released.sha256 eco/released.sha256 \
	    || { echo "release $(RELEASE): its eco/released.sha256 differs from this checkout's"; exit 1; }; \
	  echo "release $(RELEASE): its eco/released.sha256 equals this checkout's"; \
	else \
	  echo "release $(RELEASE): the commit has no eco/released.sha256, so only this checkout's is read"; \
	fi

# Print the rebuilt checksums, then compare them
	@echo "release $(RELEASE): rebuilt checksums"
	@cd $(RELEASE_SRC) && sed -n 's/^[0-9a-f]\{64\}  //p' $(abspath $(RELEASE_CHECKSUMS)) | xargs -r sha256sum || true
	@echo "release $(RELEASE): against $(RELEASE_CHECKSUMS)"
	@cd $(RELEASE_SRC) && grep -v '^#' $(abspath $(RELEASE_CHECKSUMS)) | sha256sum --strict -c - \
	  || { echo "release $(RELEASE): the rebuilt layouts are not the released ones"; exit 1; }
	@echo "release $(RELEASE): the rebuilt layouts are the released ones"

# The case gives revision A's database a wrong checksum: the check must fail on that line, not on a missing file
release-check-selftest:
	$(RELEASE_FIND)
	@if $(MAKE) --no-print-directory release-check RELEASE_CHECKSUMS=tests/cases/eco/wrong_a.sha256 \
	    > $(RELEASE_DIR)/selftest.log 2>&1; then \
	  cat $(RELEASE_DIR)/selftest.log; echo "release self-test: the wrong checksum passed"; exit 1; \
	fi
	@cat $(RELEASE_DIR)/selftest.log
	@grep -q 'base/6_final.odb: FAILED$$' $(RELEASE_DIR)/selftest.log \
	  || { echo "release self-test: the check failed, but not on the wrong checksum"; exit 1; }
	@echo "release self-test: the wrong checksum fails the check, as it must"
