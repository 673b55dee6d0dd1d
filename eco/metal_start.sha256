0bba82eafd30fa720688da775e0a7bb851cd11e330450b9f187375aa92a8632c  eco/essence_bf/final/essence_bf.def
93f455d8d8774ac87d65cc1416fed6d25156b2d42aaf1098622ed714d781874c  eco/essence_bf/final/essence_bf.v
23dfa3bbefbbd9808658e86eb2cc7c751a21e679f5b7a8520a648e4888d8e01d  eco/essence_bf/final/essence_bf.gds
