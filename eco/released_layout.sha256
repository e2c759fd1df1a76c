# written by flow/eco/gds_digest.py from the top of release 1.2 as make flow rebuilt it from a clean checkout of 0543880
eb4f2852e34072ed343c18a25fb5d9bfd52654a5bc72a521f9fbd91dff332e86  6_final.gds
