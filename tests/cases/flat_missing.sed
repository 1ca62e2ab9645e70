/^flat: mbist   FF hold  worst /d
