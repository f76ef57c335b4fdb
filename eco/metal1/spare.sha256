# Routed DEF of the spare-cell base, as make spare rebuilds it from commit 995f5b8
077efc4487b819dc8933f803386d70f78cbe9bc56a82a624983c1f47279d5513  build/spare/route/sdb_final.def
