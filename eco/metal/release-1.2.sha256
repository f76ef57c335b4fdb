# Routed DEF of the 1.5 GHz grade, release 1.2, on which the metal change's machinery has its dry run
3e47cb704188421c45e8fb6751c7bf63ecedb78335fc71b098d77911194631f7  build/fast/route/sdb_final.def
