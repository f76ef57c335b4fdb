# Release 1.0's routed DEF, as the release run of commit fa0602d wrote it
149d35c117556b18be895729e4841ab209a384cea57d16041965481b7ab05cf5  build/flow/route/sdb_final.def
