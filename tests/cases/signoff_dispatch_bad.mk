# Bad case for test-signoff-dispatch: the dispatch line of the first
# release run of release 2.0. xargs -I BRANCH also replaces the word in
# BRANCH=BRANCH, so make receives v2=v2 and every branch stops on
# "no branch". The test must fail with this line.
SIGNOFF_DISPATCH = printf '%s\n' $(SIGNOFF_BRANCHES) | xargs -P 2 -I BRANCH make --no-print-directory signoff-branch BRANCH=BRANCH
