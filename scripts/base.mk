# release 1.4's final layouts, built by that commit's own Makefile at the pinned eight threads
# A mismatch with the checksum record stops here, because a patch on another base would not fit
# the silicon's base layers.
BASE_COMMIT = b22db25b0af711d59c4dc53b70d93498c8df3c4c
BASE_CHECKSUMS = $(PROJECT)/runs/release14_checksums.txt
BASE_HOME = $(PROJECT)/build/base
BASE_SRC = $(BASE_HOME)/src
BASE_THREADS = 8
BASE_CHECKED = $(BASE_HOME)/checked.sha256
BASE_FINAL = $(BASE_SRC)/build/$(LEVEL)/final
BASE_RESULTS = $(BASE_SRC)/build/$(LEVEL)/orfs/results/ihp-sg13g2/$(DESIGN_NAME)/base
BASE_PLACED_DEF = $(BASE_SRC)/build/$(LEVEL)/place/$(DESIGN_NAME).def
BASE_ENV = env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$$PDK_ROOT" FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp

.PHONY: base base-check

base: $(BASE_CHECKED)

# the eight final files against the record; a missing or differing file fails
base-check:
	@test -s $(BASE_CHECKSUMS) || { echo "base: no checksum record $(BASE_CHECKSUMS)"; exit 1; }
	@cd $(BASE_SRC) && grep -v '^#' $(BASE_CHECKSUMS) | sha256sum --strict -c - \
	  || { echo "base: FAIL the base build differs from release 1.4's checksum record; nothing may be patched on it"; exit 1; }
	@echo "base: the eight final files equal release 1.4's checksum record"

# the base is built again when the commit or the checksum record changes, never for a file date
$(BASE_HOME)/inputs.sha: FORCE
	@mkdir -p $(BASE_HOME)
	@{ echo $(BASE_COMMIT); sha256sum $(BASE_CHECKSUMS) | cut -d' ' -f1; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "base: inputs changed"; fi

$(BASE_CHECKED): $(BASE_HOME)/inputs.sha
	rm -rf $(BASE_SRC) $@
	mkdir -p $(BASE_SRC)
	git -C $(PROJECT) archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC)
	cd $(BASE_SRC) && $(BASE_ENV) make --no-print-directory final views LEVEL=electrode TOOL_THREADS=$(BASE_THREADS) > $(BASE_HOME)/electrode.log 2>&1 \
	  || { tail -30 $(BASE_HOME)/electrode.log; exit 1; }
	cd $(BASE_SRC) && $(BASE_ENV) make --no-print-directory final LEVEL=bpm_chip TOOL_THREADS=$(BASE_THREADS) > $(BASE_HOME)/bpm_chip.log 2>&1 \
	  || { tail -30 $(BASE_HOME)/bpm_chip.log; exit 1; }
	$(MAKE) --no-print-directory base-check
	cd $(BASE_SRC) && sha256sum $$(grep -v '^#' $(BASE_CHECKSUMS) | awk '{print $$2}') > $@
