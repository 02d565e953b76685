The abstract and the timing models of orxeq in this folder are copied from the build by `make commit-views`.
